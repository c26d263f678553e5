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
endmodule
