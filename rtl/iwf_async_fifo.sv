// Dual-clock FIFO with Gray pointers

module iwf_async_fifo #(
  parameter int WIDTH      = 66,
  parameter int DEPTH_LOG2 = 4,
  parameter bit WR_CLOCK_STOPS = 1'b0,
  parameter bit RD_CLOCK_STOPS = 1'b0
) (
  input  logic                wr_clk,
  input  logic                wr_arst_n,
  input  logic                wr_rst_n,
  input  logic                wr_flush,
  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                wr_ready,
  output logic [DEPTH_LOG2:0] wr_count,

  input  logic                rd_clk,
  input  logic                rd_arst_n,
  input  logic                rd_rst_n,
  input  logic                rd_en,
  output logic [WIDTH-1:0]    rd_data,
  output logic                rd_valid,
  output logic [DEPTH_LOG2:0] rd_count,
  output logic                rd_peer_reset,

  input  logic                scan_mode
);

  localparam int AW    = DEPTH_LOG2;
  localparam int DEPTH = 1 << AW;

  typedef logic [AW:0] ptr_t;

  localparam ptr_t FULL_COUNT = ptr_t'(DEPTH);

  function automatic ptr_t to_gray(ptr_t bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic ptr_t to_bin(ptr_t gray);
    ptr_t bin;
    bin[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];

  // Each side clears its pointers while it sees the other side inactive.
  // The read side raises rd_active only after it has seen wr_active low, and
  // the write side holds wr_active low while rd_active is low, so a read-side
  // reset of any length is answered before either side moves again.
  // A side whose clock can stop while its reset is held (*_CLOCK_STOPS) takes
  // its reset port on *_arst_n, which clears its active flag at once, so the
  // other side never runs on power-up values that no edge has cleared. The
  // synchronized reset holds the flag's input low for two edges after the
  // port rises, so the asynchronous release cannot upset the flag. The other
  // sides keep a scan flop with a synchronous reset and ignore *_arst_n.
  // The write side keeps following rd_active through its own reset, so it can
  // take a write in the first cycle after the reset without ever running on a
  // reset value. The read side's copy of wr_active resets to 1, so the read
  // side never takes its own reset value for a low from the write side.
  logic wr_active;
  logic rd_active;
  logic rd_active_seen;
  logic wr_active_seen;

  iwf_sync #(.WIDTH(1)) u_sync_rd_active (
    .clk       (wr_clk),
    .rst_n     (1'b1),
    .scan_mode (scan_mode),
    .d         (rd_active),
    .q         (rd_active_seen)
  );

  iwf_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_wr_active (
    .clk       (rd_clk),
    .rst_n     (rd_rst_n),
    .scan_mode (scan_mode),
    .d         (wr_active),
    .q         (wr_active_seen)
  );

  // write side
  logic wr_ok;
  logic wr_run;
  logic wr_push;
  logic wr_full;
  ptr_t wr_bin;
  ptr_t wr_bin_next;
  ptr_t wr_gray;
  ptr_t rd_gray;
  ptr_t rd_gray_sync;
  ptr_t rd_bin_seen;

  assign wr_ok  = wr_rst_n && !wr_flush;
  assign wr_run = wr_active && rd_active_seen;

  if (WR_CLOCK_STOPS) begin : g_wr_clear
    always_ff @(posedge wr_clk or negedge wr_arst_n) begin
      if (!wr_arst_n) begin
        wr_active <= 1'b0;
      end else if (!wr_ok) begin
        wr_active <= 1'b0;
      end else begin
        wr_active <= rd_active_seen;
      end
    end
  end else begin : g_wr_sync_reset
    always_ff @(posedge wr_clk) begin
      if (!wr_ok) begin
        wr_active <= 1'b0;
      end else begin
        wr_active <= rd_active_seen;
      end
    end
  end

  iwf_sync #(.WIDTH(AW + 1)) u_sync_rd_gray (
    .clk       (wr_clk),
    .rst_n     (wr_rst_n),
    .scan_mode (scan_mode),
    .d         (rd_gray),
    .q         (rd_gray_sync)
  );

  // The registered copy of the read pointer is one stage behind the active
  // flag, so a pointer that a reset clears is never used before the flag.
  always_ff @(posedge wr_clk) begin
    if (!wr_ok || !wr_run) begin
      rd_bin_seen <= '0;
    end else begin
      rd_bin_seen <= to_bin(rd_gray_sync);
    end
  end

  assign wr_full     = (wr_bin ^ rd_bin_seen) == FULL_COUNT;
  assign wr_ready    = wr_run && !wr_full;
  assign wr_count    = wr_bin - rd_bin_seen;
  assign wr_push     = wr_en && wr_ready;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_ok || !wr_run) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      mem[wr_bin[AW-1:0]] <= wr_data;
    end
  end

  // read side
  logic rd_run;
  logic rd_pop;
  ptr_t rd_bin;
  ptr_t rd_bin_next;
  ptr_t wr_gray_sync;
  ptr_t wr_bin_seen;

  assign rd_run = rd_active && wr_active_seen;

  if (RD_CLOCK_STOPS) begin : g_rd_clear
    always_ff @(posedge rd_clk or negedge rd_arst_n) begin
      if (!rd_arst_n) begin
        rd_active <= 1'b0;
      end else if (!rd_rst_n) begin
        rd_active <= 1'b0;
      end else if (!wr_active_seen) begin
        rd_active <= 1'b1;
      end
    end
  end else begin : g_rd_sync_reset
    always_ff @(posedge rd_clk) begin
      if (!rd_rst_n) begin
        rd_active <= 1'b0;
      end else if (!wr_active_seen) begin
        rd_active <= 1'b1;
      end
    end
  end

  iwf_sync #(.WIDTH(AW + 1)) u_sync_wr_gray (
    .clk       (rd_clk),
    .rst_n     (rd_rst_n),
    .scan_mode (scan_mode),
    .d         (wr_gray),
    .q         (wr_gray_sync)
  );

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || !rd_run) begin
      wr_bin_seen <= '0;
    end else begin
      wr_bin_seen <= to_bin(wr_gray_sync);
    end
  end

  assign rd_valid      = rd_run && (wr_bin_seen != rd_bin);
  assign rd_count      = wr_bin_seen - rd_bin;
  assign rd_pop        = rd_en && rd_valid;
  assign rd_bin_next   = rd_bin + 1'b1;
  assign rd_data       = mem[rd_bin[AW-1:0]];
  assign rd_peer_reset = !wr_active_seen;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || !rd_run) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  // occupancy bounds
  always @(posedge wr_clk) begin
    if (wr_ok && wr_run) begin
      assert (wr_count <= FULL_COUNT) else $error("write side occupancy above depth");
      assert (!(wr_en && wr_full)) else $error("write into a full FIFO, the word is lost");
    end
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n && rd_run) begin
      assert (rd_count <= FULL_COUNT) else $error("read side occupancy above depth");
    end
  end

endmodule
