module qam_slicer (
  input  logic               clk,
  input  logic signed [15:0] z_re,
  input  logic signed [15:0] z_im,
  input  logic [1:0]         order,
  input  logic               reference,
  input  logic [1:0]         ref_sign,
  input  logic               decide,
  input  logic               load,
  output logic signed [13:0] x_re,
  output logic signed [13:0] x_im,
  output logic [25:0]        x_power
);

  // level c = min(L/2 - 1, floor(|z| / 2A)), counted as thresholds 2A k passed
  function automatic logic [2:0] level(input logic signed [15:0] z, input logic [1:0] order);
    logic [16:0] magnitude;
    logic [2:0]  count;
    magnitude = z[15] ? 17'(-17'(z)) : 17'(z);
    count = 3'd0;
    unique case (order)
      2'd1: begin
        count = 3'(magnitude >= 17'd2590);
      end
      2'd2: begin
        for (int k = 1; k <= 3; k++) begin
          count = count + 3'(magnitude >= 17'(1264 * k));
        end
      end
      2'd3: begin
        for (int k = 1; k <= 7; k++) begin
          count = count + 3'(magnitude >= 17'(628 * k));
        end
      end
      default: begin
        count = 3'd0;
      end
    endcase
    return count;
  endfunction

  // axis value (2c + 1) A
  function automatic logic [12:0] amplitude(input logic [1:0] order, input logic [2:0] index);
    logic [12:0] value;
    unique case ({order, index})
      {2'd1, 3'd0}: value = 13'd1295;
      {2'd1, 3'd1}: value = 13'd3885;
      {2'd2, 3'd0}: value = 13'd632;
      {2'd2, 3'd1}: value = 13'd1896;
      {2'd2, 3'd2}: value = 13'd3160;
      {2'd2, 3'd3}: value = 13'd4424;
      {2'd3, 3'd0}: value = 13'd314;
      {2'd3, 3'd1}: value = 13'd942;
      {2'd3, 3'd2}: value = 13'd1570;
      {2'd3, 3'd3}: value = 13'd2198;
      {2'd3, 3'd4}: value = 13'd2826;
      {2'd3, 3'd5}: value = 13'd3454;
      {2'd3, 3'd6}: value = 13'd4082;
      {2'd3, 3'd7}: value = 13'd4710;
      default:      value = 13'd2896;
    endcase
    return value;
  endfunction

  // squared axis value
  function automatic logic [24:0] power(input logic [1:0] order, input logic [2:0] index);
    logic [24:0] value;
    unique case ({order, index})
      {2'd1, 3'd0}: value = 25'd1677025;
      {2'd1, 3'd1}: value = 25'd15093225;
      {2'd2, 3'd0}: value = 25'd399424;
      {2'd2, 3'd1}: value = 25'd3594816;
      {2'd2, 3'd2}: value = 25'd9985600;
      {2'd2, 3'd3}: value = 25'd19571776;
      {2'd3, 3'd0}: value = 25'd98596;
      {2'd3, 3'd1}: value = 25'd887364;
      {2'd3, 3'd2}: value = 25'd2464900;
      {2'd3, 3'd3}: value = 25'd4831204;
      {2'd3, 3'd4}: value = 25'd7986276;
      {2'd3, 3'd5}: value = 25'd11930116;
      {2'd3, 3'd6}: value = 25'd16662724;
      {2'd3, 3'd7}: value = 25'd22184100;
      default:      value = 25'd8386816;
    endcase
    return value;
  endfunction

  logic [2:0]  level_re;
  logic [2:0]  level_im;
  logic        negative_re;
  logic        negative_im;
  logic [12:0] amplitude_re;
  logic [12:0] amplitude_im;
  logic [1:0]  order_q;
  logic [2:0]  level_re_q;
  logic [2:0]  level_im_q;

  // order 0 is QPSK and the reference grid, 1 to 3 are 16QAM to 256QAM
  always_comb begin
    level_re = level(z_re, order);
    level_im = level(z_im, order);
    if (reference) begin
      negative_re = ref_sign[1];
      negative_im = ref_sign[0];
    end else begin
      negative_re = z_re[15];
      negative_im = z_im[15];
    end
    amplitude_re = amplitude(order, level_re);
    amplitude_im = amplitude(order, level_im);
  end

  // decision, with the levels held for the power
  always_ff @(posedge clk) begin
    x_re <= negative_re ? -14'(amplitude_re) : 14'(amplitude_re);
    x_im <= negative_im ? -14'(amplitude_im) : 14'(amplitude_im);
    if (decide) begin
      order_q    <= order;
      level_re_q <= level_re;
      level_im_q <= level_im;
    end
  end

  // power of the decided point, held until the next subcarrier's
  always_ff @(posedge clk) begin
    if (load) begin
      x_power <= 26'(power(order_q, level_re_q)) + 26'(power(order_q, level_im_q));
    end
  end

endmodule
