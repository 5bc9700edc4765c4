set out $::env(SYNTH_OUT)
set libs $::env(SYNTH_LIBS)
set lefs $::env(SYNTH_LEFS)

# libraries, standard cells first since they set the units
foreach lib $libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}

# Scan flops and delay cells come later, from the scan swap and hold repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# design
read_rtl -top $::env(SYNTH_TOP) -parameter WORD_WIDTH=$::env(WORD_WIDTH) {*}$::env(SYNTH_RTL)

# ECO A rewrites the grant equations, so the arbiter keeps its own ports.
set_keep_hierarchy -ports capture_arbiter

# Registers pair by name with the RTL, so that the sign-off check of the
# netlist against the RTL can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every group of eight or more register bits that shares a load enable gets
# a clock gate of its own, at most eight bits behind each, so that a gate
# drives one leaf within the fanout limit and needs no tree behind it. The
# registers beside the ECO logic stay off these gates, since the ECO flops
# join their leaves. gatesyn ties the gates' test enable low, and the scan
# swap moves it to scan_en. Under the present constraints it takes no enable
# of the clk domain (README.rst, Notes).
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -max_bits 8 -except {
  u_capture.wr_req u_capture.write_ptr* u_capture.slice_count* u_capture.space*
  u_capture.u_reader_*.rd_req u_capture.u_reader_*.rd_addr* u_fft_*sat*
  u_regs.u_sync_* u_regs.tw_req u_regs.apb_prdata*
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$::env(SYNTH_TOP).v
