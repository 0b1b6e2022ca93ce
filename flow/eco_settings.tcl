# EDITS
set eco_unit_pattern      u_window.*    ;# cells of the changed unit, for placement without a hint
# The strips beside the SRAM pins are full with release 1.1's capture and
# phase flops (460 cells in the 30 um strip east of the delay buffer), so
# new cells start outside them and are not drawn in by legalization.
set eco_full_regions      {pins_*}
set eco_bin_size          20.0          ;# um
set eco_bin_fill          0.70          ;# cell area over bin area that new cells may fill up to
set eco_median_rounds     20
set eco_place_passes      3             ;# passes of medians and spreading
set eco_median_fanout     16            ;# pins; larger nets do not pull new cells
# New cells stay out of the corridor between each pair of macros: every
# route between the south-west pocket and the central band passes between
# the delay buffer and coefficient column 4, where release 1.1 already
# overflowed (run R40).
set eco_corridors         {{u_delay_buffer.u_macro {u_coef_store.coef_macro[4].u_macro.u_macro}}}
set eco_corridor_margin   40.0          ;# um beyond each mouth
set eco_fanout_limit      24            ;# loads of a new or changed net above which it takes a buffer tree
set eco_fanout_group      16            ;# loads of one buffer in such a tree
set eco_fanout_cell       sky130_fd_sc_hd__buf_4

# SECOND RING
set eco_ring_flop         {u_window.second_slots[%d].word[%d]$_DFF_P_}   ;# by slot and bit
set eco_ring_kept         {u_window.slots[%d].word[%d]$_DFF_P_}
set eco_ring_mux          {eco_ring_select_%d_%d}
set eco_ring_slots        8
set eco_ring_bits         32
# An array of the second ring's flops in the band east of the ring strip
# ({655 900 790 1200}, 300 um tall so that a slot's flops take two leaves
# straight below their gate) raised the first global route from 1346 to
# 1532 tracks over, because each slot's data and output nets then cross
# the strip, which lacks horizontal tracks rather than sites. The box is
# therefore left empty.
set eco_ring_box          {}            ;# um, x0 y0 x1 y1 of the second ring's flops
set eco_ring_mux_side     rotator       ;# rotator, or array (beside each flop)

# CLOCK TREE
# A new sink must arrive inside the span of release 1.1's tree widened to
# the skew limit on both sides: 3.282 - 0.6 and 2.701 + 0.6 ns at ss on
# sign-off's extraction (run R40).
set eco_arrival_window    {2.682 3.301}
set eco_max_skew          0.6
set eco_max_insertion     3.5
set eco_gate_offset       5.0           ;# um between a new gate and the trunk wire that feeds it
set eco_gate_spacing      25.0          ;# um between new gates
set eco_gate_clearance    3.0           ;# um from a gate's clock pin to the wire of other trunks
set eco_gates_per_net     3             ;# new gates that one trunk net of the top tree takes
set eco_gate_wire_delay   0.002         ;# ns per um from the trunk wire to the gate's bank, at ss
set eco_free_per_leaf     4             ;# free-running registers that one existing leaf takes
set eco_leaf_wire_delay   0.001         ;# ns per um from a leaf's buffer to a register, at ss
set eco_arrival_margin    0.05          ;# ns kept from the window when a trunk net is chosen
set eco_scan_enable_cell  sky130_fd_sc_hd__buf_4

# ROUTING
# The global routes of release 1.1 overflowed by 21 and 50 tracks, and the
# routed repair's session by 44 (run R40). No session of the ECO may add
# more than the last.
set eco_overflow_limit    44
