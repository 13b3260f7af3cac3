// SRAM wrappers whose port 1 gate opens on its own select only

module mem_512x32 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        p0_en,
    input  logic        p0_we,
    input  logic [3:0]  p0_mask,
    input  logic [8:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,
    input  logic        p1_en,
    input  logic [8:0]  p1_addr,
    output logic [31:0] p1_rdata
);

    // The macro draws power on every edge at its clock pins, selected or not, so each port's clock runs only in the
    // cycles in which that port is selected. The test enable opens both gates while the chains shift.
    logic port0_clk;
    logic port1_clk;

    clock_gate u_port0_gate (
        .clk         (clk),
        .enable      (p0_en),
        .test_enable (test_enable),
        .gated_clk   (port0_clk)
    );

    clock_gate u_port1_gate (
        .clk         (clk),
        .enable      (p1_en),
        .test_enable (test_enable),
        .gated_clk   (port1_clk)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (port0_clk),
        .csb0   (~p0_en),
        .web0   (~p0_we),
        .wmask0 (p0_mask),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (port1_clk),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (p1_rdata)
    );

endmodule

module mem_256x32 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        p0_en,
    input  logic        p0_we,
    input  logic [3:0]  p0_mask,
    input  logic [7:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,
    input  logic        p1_en,
    input  logic [7:0]  p1_addr,
    output logic [31:0] p1_rdata
);

    // The macro draws power on every edge at its clock pins, selected or not, so each port's clock runs only in the
    // cycles in which that port is selected. The test enable opens both gates while the chains shift.
    logic port0_clk;
    logic port1_clk;

    clock_gate u_port0_gate (
        .clk         (clk),
        .enable      (p0_en),
        .test_enable (test_enable),
        .gated_clk   (port0_clk)
    );

    clock_gate u_port1_gate (
        .clk         (clk),
        .enable      (p1_en),
        .test_enable (test_enable),
        .gated_clk   (port1_clk)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (port0_clk),
        .csb0   (~p0_en),
        .web0   (~p0_we),
        .wmask0 (p0_mask),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (port1_clk),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (p1_rdata)
    );

endmodule
