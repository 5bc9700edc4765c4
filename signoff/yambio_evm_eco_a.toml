include = ["signoff/yambio_evm.limits.toml", "signoff/yambio_evm_power.toml"]
design = "build/eco_a/src/design.json"
patience = 3

[files]
synth = "build/eco_a/netlist/yambio_evm.v"
def = "build/eco_a/final/6_final.def"
gds = "build/eco_a/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/yambio_evm.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/yambio_evm_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the spare flops and the ECO flops join them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through reset_sync in their own domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.synced", "u_regs.clk_alive", "u_regs.copy_ack", "u_regs.copy_req", "u_regs.ctrl_enable", "u_regs.engine_on", "u_regs.reset_seen", "u_regs.tw_ack", "u_regs.tw_req"]
reason = "levels and handshake requests and acknowledges, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.preset_alive"]
reason = "the pclk domain's out-of-reset level clears the clk end of each handshake through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.tw_hold_data", "u_regs.tw_hold_addr"]
to = ["u_regs.tw_data", "u_regs.tw_addr"]
reason = "twiddle word and address held in pclk flops while the synchronized request is pending"

[[crossing]]
scheme = "qualified"
from = ["u_regs.copy_hold"]
to = ["u_regs.full_count_copy", "u_regs.late_count_copy", "u_regs.path_cycles_copy", "u_regs.slot_count_copy"]
reason = "counters held in clk flops while the synchronized copy request is pending"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_word", "u_regs.first_sc", "u_regs.cp_normal", "u_regs.cp_long", "u_regs.gain_mantissa", "u_regs.gain_shift"]
to = ["u_regs.cfg_early_long", "u_regs.cfg_early_normal", "u_regs.cfg_late_long", "u_regs.cfg_late_normal", "u_regs.cfg_rb_count", "u_regs.cfg_first_sc", "u_regs.cfg_cp_normal", "u_regs.cfg_cp_long", "u_regs.cfg_gain_mantissa", "u_regs.cfg_gain_shift"]
reason = "quasi-static configuration, captured when the engine starts; software leaves it unchanged from the enable until STATUS.busy reads 1"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below the word; every register is word aligned"

# base runs beyond the bench's twelve, on the patched copy (make eco-a-src)
[[extra_bench]]
top = "yambio_evm_tb"
files = ["build/eco_a/src/tb/yambio_evm_tb.sv"]
inc = ["build/eco_a/src/tb"]
plusargs = ["+test=windows", "+test=narrow_stream"]

[decks]
extra_rules = false

# Outline, pins and the clock tree stay as routed in the base, and make
# eco-a-owncheck compares the macros and the supply grid. The arbiter's
# cells are replaced, and its new flops join existing clock leaves.
[frozen]
start = "build/eco_a/start/6_final.def"
keep = ["outline", "pins", "ports", "clock_tree"]
except = ["u_capture.u_arbiter/*"]
reason = "the arbiter's cells are replaced by the patch, and its new flops are sinks of existing clock leaves"

# the requirement's bound on moved cells
[[goal]]
figure = "cells_moved"
max = 500
