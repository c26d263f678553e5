// Register port handshake and mailbox

module iwf_csr_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_err,

  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  // cfg side
  logic        pin_req;
  logic        pin_we;
  logic [11:0] pin_addr;
  logic [31:0] pin_wdata;
  logic        request_level;
  logic        request_next;
  logic        ack_next;
  logic        core_up;
  logic        answer_seen;
  logic        refuse;
  logic        take_answer;

  // core side
  logic        request_seen;
  logic        start;
  logic        busy;
  logic        answer_level;
  logic [31:0] answer_rdata;
  logic        answer_err;

  // register the pins
  always_ff @(posedge cfg_clk) begin
    pin_req   <= csr_req;
    pin_we    <= csr_we;
    pin_addr  <= csr_addr;
    pin_wdata <= csr_wdata;
  end

  // Keep both cfg-side synchronizers out of reset, so that they track the
  // core through a cfg reset and a request in the first cycle after it sees
  // the true core state.
  iwf_sync u_core_up_sync (
    .clk       (cfg_clk),
    .rst_n     (1'b1),
    .scan_mode (scan_mode),
    .d         (core_rst_n),
    .q         (core_up)
  );

  iwf_sync u_answer_sync (
    .clk       (cfg_clk),
    .rst_n     (1'b1),
    .scan_mode (scan_mode),
    .d         (answer_level),
    .q         (answer_seen)
  );

  // answer from the core or refusal
  assign refuse      = !csr_ack && (pin_req || request_level) && !core_up;
  assign take_answer = !csr_ack && request_level && core_up && answer_seen;

  // A core reset withdraws the request level in every state, so the core
  // cannot repeat the access when it comes back.
  always_comb begin
    request_next = request_level && core_up;
    ack_next     = csr_ack;
    if (csr_ack) begin
      if (!pin_req) begin
        request_next = 1'b0;
        ack_next     = 1'b0;
      end
    end else if (refuse || take_answer) begin
      ack_next = 1'b1;
    end else if (pin_req && !answer_seen) begin
      request_next = 1'b1;
    end
  end

  // request level and acknowledge
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_level <= 1'b0;
      csr_ack       <= 1'b0;
    end else begin
      request_level <= request_next;
      csr_ack       <= ack_next;
    end
  end

  // read data and error at the pins
  always_ff @(posedge cfg_clk) begin
    if (take_answer) begin
      csr_rdata <= answer_rdata;
      csr_err   <= answer_err;
    end else if (refuse) begin
      csr_rdata <= '0;
      csr_err   <= 1'b1;
    end
  end

  // request level into core_clk
  iwf_sync u_request_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .d         (request_level),
    .q         (request_seen)
  );

  assign start = request_seen && !busy && !answer_level;

  // Raise the answer only while the request is still up. A cfg reset during
  // the access withdraws the request, and its answer is dropped here.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_req      <= 1'b0;
      busy         <= 1'b0;
      answer_level <= 1'b0;
    end else begin
      reg_req <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (reg_ack) begin
        busy <= 1'b0;
      end
      if (reg_ack) begin
        answer_level <= request_seen;
      end else if (!request_seen) begin
        answer_level <= 1'b0;
      end
    end
  end

  // take the mailbox into core_clk
  always_ff @(posedge core_clk) begin
    if (start) begin
      reg_we    <= pin_we;
      reg_addr  <= pin_addr;
      reg_wdata <= pin_wdata;
    end
  end

  // answer register
  always_ff @(posedge core_clk) begin
    if (reg_ack) begin
      answer_rdata <= reg_rdata;
      answer_err   <= reg_err;
    end
  end

  // checks
  ack_unasked: assert property (@(posedge core_clk) disable iff (!core_rst_n) !reg_ack || (busy && !reg_req))
    else $error("reg_ack without a register access in progress");

endmodule
