module factor_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               init,
  input  logic [14:0]        init_gain,
  input  logic [4:0]         init_shift,
  input  logic               start,
  input  logic               load,
  input  logic signed [15:0] load_u_re,
  input  logic signed [15:0] load_u_im,
  input  logic [14:0]        load_gain,
  input  logic [4:0]         load_shift,
  input  logic               saved_base,
  input  logic               unit_base,
  input  logic [4:0]         unit_shift,
  input  logic               side,
  input  logic               slot_first,
  input  logic signed [37:0] p_re,
  input  logic signed [37:0] p_im,
  input  logic [33:0]        q,
  output logic               done,
  output logic               loaded,
  output logic signed [15:0] u_re,
  output logic signed [15:0] u_im,
  output logic [14:0]        gain,
  output logic [4:0]         shift,
  output logic signed [15:0] f_re,
  output logic signed [15:0] f_im,
  output logic [4:0]         f_shift,
  output logic signed [15:0] fa_re,
  output logic signed [15:0] fa_im,
  output logic [4:0]         fa_shift,
  output logic               side_loaded,
  output logic signed [15:0] side_u_re,
  output logic signed [15:0] side_u_im,
  output logic [14:0]        side_gain,
  output logic [4:0]         side_shift
);

  typedef enum logic [3:0] {
    IDLE,
    MAGNITUDE,
    LENGTH,
    SCALE,
    ROTATE,
    ROOT,
    DIVIDE,
    GAIN,
    SLOT_GAIN,
    PRODUCT,
    FINISH
  } state_t;

  state_t state;
  logic [3:0] step;

  // slot gain, and the factor that a solve is composed with
  logic [14:0]        slot_gain;
  logic [4:0]         slot_shift;
  logic               slot_loaded;
  logic signed [15:0] base_u_re;
  logic signed [15:0] base_u_im;
  logic [14:0]        base_gain;
  logic [4:0]         base_shift;

  // normalization, with |P.re| | |P.im|, the scaled P, the radicand |r|^2 and
  // then the gain product in one register
  logic [37:0]        work;
  logic               empty;
  logic [5:0]         p_length;
  logic [5:0]         q_length;
  logic signed [6:0]  p_exponent;
  logic signed [6:0]  q_exponent;
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;
  logic signed [7:0]  shift_raw;
  logic signed [31:0] rotate_sum;
  logic signed [16:0] rotated_re;
  logic signed [16:0] rotated_im;
  logic [15:0]        abs_re;
  logic [15:0]        abs_im;
  logic               negative_re;
  logic               negative_im;
  logic [5:0]         gain_length;
  logic signed [6:0]  gain_exponent;
  logic signed [7:0]  shift_total;
  logic [4:0]         clamped_shift;

  // shared multiplier, two cycles from operands to product
  logic signed [16:0] product_a;
  logic signed [16:0] product_b;
  logic signed [33:0] product;

  // iterative units
  logic               root_start;
  logic [15:0]        root;
  logic               root_done;
  logic               divide_start;
  logic [29:0]        numerator;
  logic [15:0]        quotient;
  logic               divide_done;

  function automatic logic [5:0] bit_length(input logic [37:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 38; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  // P >> k, or P << -k, kept to 16 bits
  function automatic logic signed [15:0] normalize(input logic signed [37:0] value,
                                                   input logic signed [6:0] exponent);
    logic signed [37:0] shifted;
    if (exponent < 0) begin
      shifted = value <<< (-exponent);
    end else begin
      shifted = value >>> exponent;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    product <= product_a * product_b;
  end

  assign p_exponent = 7'(p_length) - 7'sd15;
  assign q_exponent = 7'(q_length) - 7'sd15;
  assign shift_raw  = 8'sd14 + 8'(p_exponent) - 8'(q_exponent);
  assign scaled_re  = work[15:0];
  assign scaled_im  = work[31:16];

  // s = s' + k - j + 14 - n, clamped when the gain loads
  assign gain_exponent = 7'(gain_length) - 7'sd15;
  assign shift_total   = shift_raw + $signed({3'b000, base_shift}) - 8'(gain_exponent);
  assign clamped_shift = (shift_total < 0) ? 5'd0 : (shift_total > 8'sd31) ? 5'd31 : 5'(shift_total);

  // the unit factor leaves a bin as it is, and a kept start is composed
  // with its own sums without being loaded first
  assign base_u_re  = unit_base ? 16'sd16384 : saved_base ? load_u_re : u_re;
  assign base_u_im  = unit_base ? 16'sd0 : saved_base ? load_u_im : u_im;
  assign base_gain  = unit_base ? 15'h4000 : saved_base ? load_gain : gain;
  assign base_shift = unit_base ? unit_shift : saved_base ? load_shift : shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      step         <= '0;
      done         <= 1'b0;
      root_start   <= 1'b0;
      divide_start <= 1'b0;
      u_re         <= 16'sd16384;
      u_im         <= '0;
      gain         <= 15'h4000;
      shift        <= 5'd14;
      slot_gain    <= 15'h4000;
      slot_shift   <= 5'd14;
      slot_loaded  <= 1'b0;
      loaded       <= 1'b0;
      f_re         <= 16'sh4000;
      f_im         <= '0;
      f_shift      <= 5'd14;
      fa_re        <= 16'sh4000;
      fa_im        <= '0;
      fa_shift     <= 5'd14;
      side_loaded  <= 1'b0;
      side_u_re    <= '0;
      side_u_im    <= '0;
      side_gain    <= '0;
      side_shift   <= '0;
    end else if (init) begin
      state        <= IDLE;
      step         <= '0;
      done         <= 1'b0;
      root_start   <= 1'b0;
      divide_start <= 1'b0;
      u_re         <= 16'sd16384;
      u_im         <= '0;
      gain         <= init_gain;
      shift        <= init_shift;
      slot_gain    <= init_gain;
      slot_shift   <= init_shift;
      slot_loaded  <= 1'b0;
      loaded       <= 1'b0;
      f_re         <= 16'(init_gain);
      f_im         <= '0;
      f_shift      <= init_shift;
      fa_re        <= 16'(init_gain);
      fa_im        <= '0;
      fa_shift     <= init_shift;
      side_loaded  <= 1'b0;
    end else begin
      done         <= 1'b0;
      root_start   <= 1'b0;
      divide_start <= 1'b0;
      unique case (state)
        // a load takes a kept factor back and forms its F and Fa
        IDLE: begin
          if (start) begin
            state <= MAGNITUDE;
          end else if (load) begin
            u_re  <= load_u_re;
            u_im  <= load_u_im;
            gain  <= load_gain;
            shift <= load_shift;
            step  <= '0;
            state <= PRODUCT;
          end
        end

        // a side solve writes the side registers alone and leaves the
        // factor, F, Fa and the slot gain as they are
        MAGNITUDE: begin
          if (side) begin
            side_loaded <= 1'b0;
          end else begin
            loaded <= 1'b0;
          end
          state <= LENGTH;
        end

        // a kept start whose own sums load nothing is taken back, in place
        // of the steps that the empty solve skips
        LENGTH: begin
          if (empty && saved_base) begin
            u_re  <= load_u_re;
            u_im  <= load_u_im;
            gain  <= load_gain;
            shift <= load_shift;
          end
          if (!empty) begin
            state <= SCALE;
          end else begin
            state <= side ? FINISH : SLOT_GAIN;
          end
        end

        SCALE: begin
          step  <= '0;
          state <= ROTATE;
        end

        // r = p conj(u') >> 14, then |r|^2 summed into the radicand
        ROTATE: begin
          step <= step + 1'b1;
          if (step == 4'd8) begin
            root_start <= 1'b1;
            state      <= ROOT;
          end
        end

        ROOT: begin
          if (root_done) begin
            divide_start <= 1'b1;
            step         <= '0;
            state        <= DIVIDE;
          end
        end

        // u.re, u.im and the gain step d in turn on the one divider
        DIVIDE: begin
          if (divide_done) begin
            step <= step + 1'b1;
            unique case (step)
              4'd0: begin
                if (side) begin
                  side_u_re <= negative_re ? -16'(quotient) : 16'(quotient);
                end else begin
                  u_re <= negative_re ? -16'(quotient) : 16'(quotient);
                end
                divide_start <= 1'b1;
              end
              4'd1: begin
                if (side) begin
                  side_u_im <= negative_im ? 16'(quotient) : -16'(quotient);
                end else begin
                  u_im <= negative_im ? 16'(quotient) : -16'(quotient);
                end
                divide_start <= 1'b1;
              end
              default: begin
                step  <= '0;
                state <= GAIN;
              end
            endcase
          end
        end

        // g = d g' kept to 15 bits
        GAIN: begin
          step <= step + 1'b1;
          if (step == 4'd2 && side) begin
            side_gain   <= 15'(normalize(work, gain_exponent));
            side_shift  <= clamped_shift;
            side_loaded <= 1'b1;
            state       <= FINISH;
          end else if (step == 4'd2) begin
            gain   <= 15'(normalize(work, gain_exponent));
            shift  <= clamped_shift;
            loaded <= 1'b1;
            state  <= SLOT_GAIN;
          end
        end

        // the slot keeps the gain of its first symbol that loaded a factor
        // the solve that measures the factor from references also sets it
        SLOT_GAIN: begin
          if (slot_first || unit_base || !slot_loaded) begin
            slot_gain  <= gain;
            slot_shift <= shift;
          end
          slot_loaded <= (slot_first || unit_base) ? loaded : (slot_loaded | loaded);
          step        <= '0;
          state       <= PRODUCT;
        end

        // F = u g >> 14 and Fa = u gs >> 14
        PRODUCT: begin
          step <= step + 1'b1;
          unique case (step)
            4'd2: f_re  <= 16'(product >>> 14);
            4'd3: f_im  <= 16'(product >>> 14);
            4'd4: fa_re <= 16'(product >>> 14);
            4'd5: begin
              fa_im    <= 16'(product >>> 14);
              f_shift  <= shift;
              fa_shift <= slot_shift;
              state    <= FINISH;
            end
            default: begin
            end
          endcase
        end

        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // multiplier operands
  always_ff @(posedge clk) begin
    case (state)
      ROTATE: begin
        unique case (step)
          4'd0: begin
            product_a <= 17'(scaled_re);
            product_b <= 17'(base_u_re);
          end
          4'd1: begin
            product_a <= 17'(scaled_im);
            product_b <= 17'(base_u_im);
          end
          4'd2: begin
            product_a <= 17'(scaled_im);
            product_b <= 17'(base_u_re);
          end
          4'd3: begin
            product_a <= 17'(scaled_re);
            product_b <= 17'(base_u_im);
          end
          4'd4: begin
            product_a <= rotated_re;
            product_b <= rotated_re;
          end
          default: begin
            product_a <= rotated_im;
            product_b <= rotated_im;
          end
        endcase
      end
      DIVIDE: begin
        product_a <= 17'(quotient);
        product_b <= 17'(base_gain);
      end
      PRODUCT: begin
        product_a <= 17'(step[0] ? u_im : u_re);
        product_b <= 17'(step[1] ? slot_gain : gain);
      end
      default: begin
      end
    endcase
  end

  // normalization datapath
  always_ff @(posedge clk) begin
    unique case (state)
      MAGNITUDE: begin
        work  <= (p_re[37] ? 38'(-p_re) : 38'(p_re)) | (p_im[37] ? 38'(-p_im) : 38'(p_im));
        empty <= (p_re == '0 && p_im == '0) || q == '0;
      end
      LENGTH: begin
        p_length <= bit_length(work);
        q_length <= bit_length(38'(q));
      end
      SCALE: begin
        work <= 38'({normalize(p_im, p_exponent), normalize(p_re, p_exponent)});
      end
      // products arrive two steps after their operands
      ROTATE: begin
        unique case (step)
          4'd2: rotate_sum <= 32'(product);
          4'd3: rotated_re <= 17'((rotate_sum + 32'(product)) >>> 14);
          4'd4: rotate_sum <= 32'(product);
          4'd5: rotated_im <= 17'((rotate_sum - 32'(product)) >>> 14);
          4'd6: work       <= 38'(32'(product));
          4'd7: begin
            abs_re      <= rotated_re[16] ? 16'(-rotated_re) : 16'(rotated_re);
            abs_im      <= rotated_im[16] ? 16'(-rotated_im) : 16'(rotated_im);
            negative_re <= rotated_re[16];
            negative_im <= rotated_im[16];
          end
          4'd8: work <= 38'(work[31:0] + 32'(product));
          default: begin
          end
        endcase
      end
      ROOT: begin
        if (!root_start) begin
          work <= work << 2;
        end
      end
      GAIN: begin
        if (step == 4'd1) begin
          work        <= 38'(product);
          gain_length <= bit_length(38'(product));
        end
      end
      default: begin
      end
    endcase
  end

  integer_sqrt #(
    .ROOT_WIDTH (16)
  ) u_root (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (root_start),
    .digits (work[31:30]),
    .root   (root),
    .done   (root_done)
  );

  // Q stays in place through the solve, so the gain's numerator is scaled
  // from it when its division starts
  always_comb begin
    unique case (step)
      4'd0:    numerator = {abs_re, 14'd0};
      4'd1:    numerator = {abs_im, 14'd0};
      default: numerator = {1'b0, 15'(normalize(38'(q), q_exponent)), 14'd0};
    endcase
  end

  serial_divider #(
    .NUMERATOR_WIDTH   (30),
    .DENOMINATOR_WIDTH (16),
    .QUOTIENT_WIDTH    (16)
  ) u_divide (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (numerator),
    .denominator (root),
    .quotient    (quotient),
    .done        (divide_done)
  );

endmodule
