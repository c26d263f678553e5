// Option switchover sequencer

module iwf_option_switch (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,

  input  logic       opt7_req,
  input  logic       bf_start,

  input  logic [1:0] on_opt10,
  input  logic [1:0] on_opt7,
  input  logic [1:0] lane_running,
  input  logic [1:0] lane_underrun,

  output logic       sel_opt7,
  output logic       opt7,
  output logic       run,
  output logic       flush,
  output logic       busy,
  output logic [1:0] lane_running_sync,
  output logic [1:0] lane_underrun_sync
);

  localparam int FLUSH_CYCLES = 64;

  typedef enum logic [2:0] {
    S_RUN,
    S_STOP,
    S_SWITCH,
    S_WAIT,
    S_FLUSH,
    S_START
  } state_t;

  // lane status into the core clock
  logic [1:0] on_opt10_sync;
  logic [1:0] on_opt7_sync;

  iwf_sync #(.WIDTH(8)) u_lane_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .d         ({lane_underrun, lane_running, on_opt7, on_opt10}),
    .q         ({lane_underrun_sync, lane_running_sync, on_opt7_sync, on_opt10_sync})
  );

  // both muxes on the selected clock and off the other
  logic clocks_ready;

  assign clocks_ready = sel_opt7 ? (&on_opt7_sync && !(|on_opt10_sync)) : (&on_opt10_sync && !(|on_opt7_sync));

  // sequencer
  state_t                          state;
  logic                            target;
  logic [$clog2(FLUSH_CYCLES)-1:0] flush_left;

  // Reset enters at the switch step with option 10 as the target, so the lanes come up the same way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= S_SWITCH;
      target     <= 1'b0;
      sel_opt7   <= 1'b0;
      opt7       <= 1'b0;
      run        <= 1'b0;
      flush      <= 1'b0;
      busy       <= 1'b1;
      flush_left <= '0;
    end else begin
      case (state)
        S_RUN: begin
          busy <= (opt7_req != opt7);
          if (opt7_req != opt7) begin
            target <= opt7_req;
            state  <= S_STOP;
          end
        end
        S_STOP: begin
          if (bf_start) begin
            run   <= 1'b0;
            state <= S_SWITCH;
          end
        end
        S_SWITCH: begin
          sel_opt7 <= target;
          state    <= S_WAIT;
        end
        S_WAIT: begin
          if (clocks_ready) begin
            flush      <= 1'b1;
            flush_left <= '1;
            state      <= S_FLUSH;
          end
        end
        S_FLUSH: begin
          flush_left <= flush_left - 1'b1;
          if (flush_left == '0) begin
            flush <= 1'b0;
            state <= S_START;
          end
        end
        S_START: begin
          if (bf_start) begin
            run   <= 1'b1;
            opt7  <= sel_opt7;
            busy  <= (opt7_req != sel_opt7);
            state <= S_RUN;
          end
        end
        default: begin
          state <= S_SWITCH;
        end
      endcase
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(run && !$past(run)) || $past(bf_start))
    else $error("framers restarted away from a basic frame start");

  assert property (@(posedge clk) disable iff (!rst_n) !(opt7 != $past(opt7) || sel_opt7 != $past(sel_opt7)) || !$past(run))
    else $error("option changed while the framers ran");

  assert property (@(posedge clk) disable iff (!rst_n) !flush || !run)
    else $error("egress flush while the framers ran");

endmodule
