// Spare-cell patch of release 2.1

module fmx_lock_lost_patch (
  input  logic [6:0] reg_addr,
  input  logic       reg_read,
  input  logic       reg_write,
  input  logic       reg_wdata_2,
  input  logic       cnt_lock_loss,
  input  logic       lock_lost,
  input  logic       read_d_2,
  output logic       lock_lost_d,
  output logic       read_d_2_new
);

  localparam logic [6:0] ADDR_STATUS = 7'h05;

  logic status;
  logic clear;

  // Decode STATUS
  assign status = reg_addr == ADDR_STATUS;

  // Set on a loss, cleared by a write of 1 to bit 2, the loss winning
  assign clear = reg_write & status & reg_wdata_2;
  assign lock_lost_d = cnt_lock_loss | (lock_lost & ~clear);

  // Read the flag into bit 2, which reads 0 in release 2.0
  assign read_d_2_new = read_d_2 | (reg_read & status & lock_lost);

endmodule
