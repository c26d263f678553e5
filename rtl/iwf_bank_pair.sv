// Channel logic of two facing pool banks

module iwf_bank_pair (
  input  logic clk
);
endmodule
