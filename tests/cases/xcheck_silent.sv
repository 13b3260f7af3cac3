// Stand-in top that never answers

// Every output is known, but no register access is acknowledged and no playout request answered, so the four-state
// check must fail on its count of answers.
module butare_jbm (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_lclk0,
  input  logic        rx_lclk1,
  input  logic        rx_lclk2,
  input  logic        rx_lclk3,
  input  logic [3:0]  rx_data0,
  input  logic [3:0]  rx_data1,
  input  logic [3:0]  rx_data2,
  input  logic [3:0]  rx_data3,
  input  logic        rx_ctl0,
  input  logic        rx_ctl1,
  input  logic        rx_ctl2,
  input  logic        rx_ctl3,
  input  logic        rx_rst_n,
  input  logic        pl_frame,
  input  logic        pl_req,
  input  logic [7:0]  pl_circuit,
  output logic        pl_valid,
  output logic [7:0]  pl_data,
  output logic        pl_underrun,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  assign pl_valid = 1'b0;
  assign pl_data = 8'h00;
  assign pl_underrun = 1'b0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = 32'h0;
  assign scan_out = 8'h00;

endmodule
