# ------------------------------------------------------------------------------
# enables_1_2.tcl : workload duty of release 1.2's new clock gate enables
# ------------------------------------------------------------------------------
#
# Share of clk cycles with the enable high over the workload's power window,
# from the RTL simulation of the workload run with a probe on every clock_gate;
# the toggle rate is that of an enable with no correlation between cycles.
# Read by scripts/power_estimate.tcl (ENABLES=runs/enables_1_2.tcl).

sta::set_power_pin_activity [sta::find_pin {u_scheduler.u_cache_gate.u_cell/GATE}] 206618 0.00088
sta::set_power_pin_activity [sta::find_pin {u_scheduler.u_load_gate.u_cell/GATE}] 206618 0.00088
sta::set_power_pin_activity [sta::find_pin {u_scheduler.u_search_gate.u_cell/GATE}] 154998 0.00066
sta::set_power_pin_activity [sta::find_pin {u_scheduler.u_capture_gate.u_cell/GATE}] 1.16898e+07 0.0525
sta::set_power_pin_activity [sta::find_pin {u_scheduler.u_absolute_gate.u_cell/GATE}] 1.16898e+07 0.0525
sta::set_power_pin_activity [sta::find_pin {u_scheduler.u_order_gate.u_cell/GATE}] 1.16898e+07 0.0525
sta::set_power_pin_activity [sta::find_pin {u_scheduler.u_mag_gate.u_cell/GATE}] 1.16898e+07 0.0525
sta::set_power_pin_activity [sta::find_pin {u_scheduler.u_result_gate.u_cell/GATE}] 9.4985e+06 0.0422
sta::set_power_pin_activity [sta::find_pin {u_tracker.u_complete_gate.u_cell/GATE}] 35244.7 0.00015
sta::set_power_pin_activity [sta::find_pin {u_tracker.u_tracking_gate.u_cell/GATE}] 30546 0.00013
sta::set_power_pin_activity [sta::find_pin {u_tracker.u_linger_gate.u_cell/GATE}] 237110 0.00101
sta::set_power_pin_activity [sta::find_pin {u_tracker.u_used_gate.u_cell/GATE}] 16448.8 7e-05
sta::set_power_pin_activity [sta::find_pin {u_tracker.u_next_gate.u_cell/GATE}] 3.94978e+06 0.0171
sta::set_power_pin_activity [sta::find_pin {u_combiner.u_control_gate.u_cell/GATE}] 840621 0.00359
sta::set_power_pin_activity [sta::find_pin {u_detector.u_frame_gate.u_cell/GATE}] 354314 0.00151
sta::set_power_pin_activity [sta::find_pin {u_detector.u_pointer_gate.u_cell/GATE}] 4.17452e+07 0.231
sta::set_power_pin_activity [sta::find_pin {u_queue.u_result_gate.u_cell/GATE}] 21148.1 9e-05
sta::set_power_pin_activity [sta::find_pin {u_queue.u_winner_gate.u_cell/GATE}] 21148.1 9e-05
sta::set_power_pin_activity [sta::find_pin {u_queue.u_round_gate.u_cell/GATE}] 1.37695e+07 0.0625
sta::set_power_pin_activity [sta::find_pin {u_queue.u_publish_gate.u_cell/GATE}] 1.37695e+07 0.0625
sta::set_power_pin_activity [sta::find_pin {u_queue.u_order_gate.u_cell/GATE}] 912926 0.0039
sta::set_power_pin_activity [sta::find_pin {u_queue.u_apply_gate.u_cell/GATE}] 2.60547e+07 0.127
sta::set_power_pin_activity [sta::find_pin {u_writer.u_frame_gate.u_cell/GATE}] 515863 0.0022
sta::set_power_pin_activity [sta::find_pin {u_writer.u_file_gate.u_cell/GATE}] 866283 0.0037
sta::set_power_pin_activity [sta::find_pin {u_output.u_skid_gate.u_cell/GATE}] 21148.1 9e-05
sta::set_power_pin_activity [sta::find_pin {u_input.u_beat_gate.u_cell/GATE}] 3.70322e+07 0.196
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[0\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[1\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[2\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[3\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[4\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[5\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[6\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[7\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[8\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[9\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[10\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[11\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[12\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[13\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[14\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_queue.g_entry\[15\].u_entry_gate.u_cell/GATE}] 982855 0.0042
sta::set_power_pin_activity [sta::find_pin {u_writer.g_word\[0\].u_word_gate.u_cell/GATE}] 2.05081e+07 0.0966
sta::set_power_pin_activity [sta::find_pin {u_writer.g_word\[1\].u_word_gate.u_cell/GATE}] 2.05081e+07 0.0966
