# ==============================================================================
# eco_spare_trial.tcl: one top spare flop in service on clk_core
# ==============================================================================

# A toggle flop: its Q through an inverter of its own group onto its D. The
# reset is the timestamp counter's, taken from one of its registers. A
# planted case that needs the flop off the chains sets trial_stitch to 0.
set spare    spare_10_sdfrbpq_1_0
set inverter [$block findInst spare_10_inv_1_0]
set counter  [$block findInst {u_trig_seq.u_ts_counter.ts_now_q\[21\]$_DFF_PP0_}]
if {$inverter eq "NULL" || $counter eq "NULL"} {
    error "trial cells not found"
}

set flop [connect_spare_flop $spare clk_core [[[$counter findITerm RESET_B] getNet] getName]]
move_pin $inverter A [output_net $flop Q]
move_pin $flop D [output_net $inverter Y]
if {![info exists trial_stitch] || $trial_stitch} {
    stitch_spare_flop $spare
}
