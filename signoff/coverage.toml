# Coverage exclusions

# decisions with a single reachable outcome
[[coverage.exclude]]
module = "iwf_classifier"
text = ["end else if (sel_dm) begin"]
reason = "The parser writes a header record only for eCPRI message type 0 or 5 and stamps it with one of them, so a header that is not IQ is always a delay measurement and the arm that would skip a third type is never taken."

[[coverage.exclude]]
module = "iwf_option_switch"
text = ["default: begin"]
reason = "The sequencer's state register is only ever loaded with its six named states, so the codes 6 and 7 that the default arm recovers from never occur."

# scan test paths
[[coverage.exclude]]
module = "iwf_reset_sync"
text = ["assign rst_out_n = scan_mode ? rst_in_n : rst_q;"]
reason = "scan_mode is 0 in every functional mode and the testbench ties it low, so the arm that passes the reset pin straight through is used only in scan test."

[[coverage.exclude]]
module = "iwf_sync"
text = ["assign q = scan_mode ? d : last;"]
reason = "scan_mode is 0 in every functional mode and the testbench ties it low, so the arm that bypasses the synchronizer flops is used only in scan test."
