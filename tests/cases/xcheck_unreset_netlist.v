// Gate-level stand-in with an unreset underrun register

module butare_jbm (core_clk, core_rst_n, rx_lclk0, rx_lclk1, rx_lclk2, rx_lclk3, rx_data0, rx_data1, rx_data2, rx_data3,
    rx_ctl0, rx_ctl1, rx_ctl2, rx_ctl3, rx_rst_n, pl_frame, pl_req, pl_circuit, pl_valid, pl_data, pl_underrun, cfg_req,
    cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, test_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input rx_lclk0;
 input rx_lclk1;
 input rx_lclk2;
 input rx_lclk3;
 input [3:0] rx_data0;
 input [3:0] rx_data1;
 input [3:0] rx_data2;
 input [3:0] rx_data3;
 input rx_ctl0;
 input rx_ctl1;
 input rx_ctl2;
 input rx_ctl3;
 input rx_rst_n;
 input pl_frame;
 input pl_req;
 input [7:0] pl_circuit;
 output pl_valid;
 output [7:0] pl_data;
 output pl_underrun;
 input cfg_req;
 input cfg_write;
 input [11:0] cfg_addr;
 input [31:0] cfg_wdata;
 output cfg_ack;
 output [31:0] cfg_rdata;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire [5:0] delay;
 wire ack_n;
 wire ack_next;
 wire underrun_n;

 // playout answer six cycles after the request
 sky130_fd_sc_hd__dfrtp_1 \delay[0]$_DFF_PN0_  (.CLK(core_clk), .D(pl_req), .RESET_B(core_rst_n), .Q(delay[0]));
 sky130_fd_sc_hd__dfrtp_1 \delay[1]$_DFF_PN0_  (.CLK(core_clk), .D(delay[0]), .RESET_B(core_rst_n), .Q(delay[1]));
 sky130_fd_sc_hd__dfrtp_1 \delay[2]$_DFF_PN0_  (.CLK(core_clk), .D(delay[1]), .RESET_B(core_rst_n), .Q(delay[2]));
 sky130_fd_sc_hd__dfrtp_1 \delay[3]$_DFF_PN0_  (.CLK(core_clk), .D(delay[2]), .RESET_B(core_rst_n), .Q(delay[3]));
 sky130_fd_sc_hd__dfrtp_1 \delay[4]$_DFF_PN0_  (.CLK(core_clk), .D(delay[3]), .RESET_B(core_rst_n), .Q(delay[4]));
 sky130_fd_sc_hd__dfrtp_1 \pl_valid$_DFF_PN0_  (.CLK(core_clk), .D(delay[4]), .RESET_B(core_rst_n), .Q(pl_valid));

 // four-phase acknowledge
 sky130_fd_sc_hd__dfrtp_1 \cfg_ack$_DFF_PN0_  (.CLK(core_clk), .D(cfg_req), .RESET_B(core_rst_n), .Q(cfg_ack));

 // The underrun flag toggles from an unknown start and has no reset, so it stays unknown.
 sky130_fd_sc_hd__inv_1 u_underrun_n (.A(pl_underrun), .Y(underrun_n));
 sky130_fd_sc_hd__dfxtp_1 \pl_underrun$_DFF_P_  (.CLK(core_clk), .D(underrun_n), .Q(pl_underrun));

 sky130_fd_sc_hd__conb_1 u_tie (.LO(tie_low));
 assign pl_data = {8{tie_low}};
 assign cfg_rdata = {32{tie_low}};
 assign scan_out = {8{tie_low}};
endmodule
