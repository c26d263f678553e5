# Starting structure of attempt inverting_mux, written by hand; flow/trials/lane_duty.tcl then searched its sizes
foreach lane {0 1} {
  trial_swap u_lane_mux$lane.u_or NOR2x1_ASAP7_75t_L
  trial_insert_after u_lane_mux$lane.u_or Y u_lane_mux$lane.u_or_inv INVx2_ASAP7_75t_L
  trial_output_stage u_lane_mux$lane.u_test_mux AOI22xp5_ASAP7_75t_L INVx4_ASAP7_75t_L
}
