// Scan chains with a lane reset left on its pin

module butare_jbm (core_clk, core_rst_n, rx_lclk0, rx_rst_n, test_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input rx_lclk0;
 input rx_rst_n;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire lane_clk;
 wire lane_clk_n;
 wire [7:0] head;
 wire [7:0] tail;

 // lane clock and its falling edge
 sky130_fd_sc_hd__mux2_1 u_clock_mux (.A0(rx_lclk0), .A1(core_clk), .S(test_mode), .X(lane_clk));
 sky130_fd_sc_hd__clkinv_1 u_lane_clk_n (.A(lane_clk), .Y(lane_clk_n));

 // chain 0 starts on a falling-edge lane register
 sky130_fd_sc_hd__sdfxtp_1 \fall_nibble[0]$_DFF_N_  (.CLK(lane_clk_n), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .Q(head[0]));
 sky130_fd_sc_hd__sdfxtp_1 \chain0.tail  (.CLK(core_clk), .D(1'b0), .SCD(head[0]), .SCE(scan_en), .Q(tail[0]));
 sky130_fd_sc_hd__sdfxtp_1 \chain1.head  (.CLK(core_clk), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .Q(head[1]));
 sky130_fd_sc_hd__sdfxtp_1 \chain1.tail  (.CLK(core_clk), .D(1'b0), .SCD(head[1]), .SCE(scan_en), .Q(tail[1]));
 sky130_fd_sc_hd__sdfxtp_1 \chain2.head  (.CLK(core_clk), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .Q(head[2]));
 sky130_fd_sc_hd__sdfxtp_1 \chain2.tail  (.CLK(core_clk), .D(1'b0), .SCD(head[2]), .SCE(scan_en), .Q(tail[2]));
 sky130_fd_sc_hd__sdfxtp_1 \chain3.head  (.CLK(core_clk), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .Q(head[3]));
 sky130_fd_sc_hd__sdfxtp_1 \chain3.tail  (.CLK(core_clk), .D(1'b0), .SCD(head[3]), .SCE(scan_en), .Q(tail[3]));
 sky130_fd_sc_hd__sdfxtp_1 \chain4.head  (.CLK(core_clk), .D(1'b0), .SCD(scan_in[4]), .SCE(scan_en), .Q(head[4]));
 sky130_fd_sc_hd__sdfxtp_1 \chain4.tail  (.CLK(core_clk), .D(1'b0), .SCD(head[4]), .SCE(scan_en), .Q(tail[4]));

 // The lane synchronizer of chain 5 takes rx_rst_n even in test mode, so it holds 0 while rx_rst_n is low.
 sky130_fd_sc_hd__sdfxtp_1 \chain5.head  (.CLK(core_clk), .D(1'b0), .SCD(scan_in[5]), .SCE(scan_en), .Q(head[5]));
 sky130_fd_sc_hd__sdfrtp_1 \u_lane_reset.second_stage$_DFF_PN0_  (.CLK(lane_clk), .D(1'b1), .RESET_B(rx_rst_n), .SCD(head[5]), .SCE(scan_en), .Q(tail[5]));

 sky130_fd_sc_hd__sdfxtp_1 \chain6.head  (.CLK(core_clk), .D(1'b0), .SCD(scan_in[6]), .SCE(scan_en), .Q(head[6]));
 sky130_fd_sc_hd__sdfxtp_1 \chain6.tail  (.CLK(core_clk), .D(1'b0), .SCD(head[6]), .SCE(scan_en), .Q(tail[6]));
 sky130_fd_sc_hd__sdfxtp_1 \chain7.head  (.CLK(core_clk), .D(1'b0), .SCD(scan_in[7]), .SCE(scan_en), .Q(head[7]));
 sky130_fd_sc_hd__sdfxtp_1 \chain7.tail  (.CLK(core_clk), .D(1'b0), .SCD(head[7]), .SCE(scan_en), .Q(tail[7]));

 // chain ends
 sky130_fd_sc_hd__buf_1 u_out0 (.A(tail[0]), .X(scan_out[0]));
 sky130_fd_sc_hd__buf_1 u_out1 (.A(tail[1]), .X(scan_out[1]));
 sky130_fd_sc_hd__buf_1 u_out2 (.A(tail[2]), .X(scan_out[2]));
 sky130_fd_sc_hd__buf_1 u_out3 (.A(tail[3]), .X(scan_out[3]));
 sky130_fd_sc_hd__buf_1 u_out4 (.A(tail[4]), .X(scan_out[4]));
 sky130_fd_sc_hd__buf_1 u_out5 (.A(tail[5]), .X(scan_out[5]));
 sky130_fd_sc_hd__buf_1 u_out6 (.A(tail[6]), .X(scan_out[6]));
 sky130_fd_sc_hd__buf_1 u_out7 (.A(tail[7]), .X(scan_out[7]));
endmodule
