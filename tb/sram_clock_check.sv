// SRAM clock check

package sram_clock_results;

    int    monitors = 0;
    int    finished = 0;
    int    errors = 0;
    string summaries [string];

endpackage

// port clocks and held rows of one memory wrapper
module sram_clock_check #(
    parameter int ADDRESS_BITS = 9,
    parameter int ROW_BITS = 7
) (
    input logic                    clk,
    input logic                    test_enable,
    input logic                    p0_en,
    input logic                    p0_we,
    input logic [ADDRESS_BITS-1:0] p0_addr,
    input logic                    p1_en,
    input logic [ADDRESS_BITS-1:0] p1_addr,
    input logic                    port0_clk,
    input logic                    port1_clk
);

    localparam int PRINT_LIMIT = 5;

    typedef enum {CLOSED, OPEN, UNKNOWN} hold_t;

    string  wrapper;
    longint cycle = 0;
    int     errors = 0;

    // inputs of the cycle that the last clk edge ended
    logic                    test_sample;
    logic                    select0_sample;
    logic                    write_sample;
    logic [ADDRESS_BITS-1:0] address0_sample;
    logic                    select1_sample;
    logic [ADDRESS_BITS-1:0] address1_sample;

    // port clock edges since the last falling clk edge
    int rises0 = 0;
    int rises1 = 0;

    // Port 1 starts as if selected on an unknown row, since the macro's select register is unknown until its first
    // edge.
    hold_t                 hold1 = UNKNOWN;
    logic [ROW_BITS-1:0]   row1;
    longint                since1 = 0;

    // totals
    longint edges0 = 0;
    longint edges1 = 0;
    longint writes = 0;
    longint extra1 = 0;
    longint guarded = 0;
    longint collisions = 0;

    // The row is the word line, taken from the upper address bits. Both macros have 128 word lines, with four words a
    // row in 512x32 and two in 256x32, so a write can meet port 1 on a neighbouring address.
    function automatic logic [ROW_BITS-1:0] row_of(logic [ADDRESS_BITS-1:0] address);
        return address[ADDRESS_BITS-1 -: ROW_BITS];
    endfunction

    function automatic void report(string message);
        errors++;
        sram_clock_results::errors++;
        if (errors <= PRINT_LIMIT) begin
            $error("%s: cycle %0d: %s", wrapper, cycle, message);
        end
        if (errors == PRINT_LIMIT) begin
            $display("sram clock check: %s: further errors are counted only", wrapper);
        end
    endfunction

    function automatic void check_cycle();
        logic                edge0;
        logic                edge1;
        logic                open1;
        logic [ROW_BITS-1:0] row0;
        string               held;

        edge0 = rises0 != 0;
        edge1 = rises1 != 0;
        edges0 += rises0;
        edges1 += rises1;
        rises0 = 0;
        rises1 = 0;
        if (edge1 && select1_sample !== 1'b1) begin
            extra1++;
        end

        // compare each gate with its enable
        open1 = select1_sample || (select0_sample && write_sample);
        if (test_sample === 1'b0) begin
            if (select0_sample === 1'b0 && edge0) begin
                report("port 0 clock without select");
            end
            if (select0_sample === 1'b1 && !edge0) begin
                report("port 0 select without clock");
            end
            if (open1 === 1'b0 && edge1) begin
                report("port 1 clock without select or port 0 write");
            end
            if (open1 === 1'b1 && !edge1) begin
                report($sformatf("port 1 clock missing (select %b, port 0 write %b)", select1_sample,
                                 select0_sample && write_sample));
            end
        end

        // check a latched write against the row that port 1 holds
        if (edge0 && select0_sample === 1'b1 && write_sample === 1'b1) begin
            writes++;
            row0 = row_of(address0_sample);
            if (hold1 == UNKNOWN || (hold1 == OPEN && (row1 == row0) !== 1'b0)) begin
                if (edge1) begin
                    guarded++;
                end else if (test_sample === 1'b0) begin
                    if (hold1 == OPEN) begin
                        held = $sformatf("holds row %0d open since its edge in cycle %0d", row1, since1);
                    end else if (since1 == 0) begin
                        held = "may hold any row open (no port 1 edge yet)";
                    end else begin
                        held = $sformatf("may hold any row open (unknown select since cycle %0d)", since1);
                    end
                    collisions++;
                    report($sformatf("row collision: port 0 writes row %0d (address %0d) while port 1 %s", row0,
                                     address0_sample, held));
                end
            end
        end

        // latch port 1's select and row
        if (edge1) begin
            since1 = cycle;
            if (select1_sample === 1'b0) begin
                hold1 = CLOSED;
            end else if (select1_sample === 1'b1 && !$isunknown(address1_sample)) begin
                hold1 = OPEN;
                row1 = row_of(address1_sample);
            end else begin
                hold1 = UNKNOWN;
            end
        end
    endfunction

    // name the wrapper from this instance's path
    initial begin
        wrapper = $sformatf("%m");
        for (int i = wrapper.len() - 1; i > 0; i--) begin
            if (wrapper[i] == ".") begin
                wrapper = wrapper.substr(0, i - 1);
                break;
            end
        end
        sram_clock_results::monitors++;
    end

    always @(posedge port0_clk) begin
        rises0++;
    end

    always @(posedge port1_clk) begin
        rises1++;
    end

    // Sample the pins at the edge that ends the cycle, and judge the cycle at the falling edge, by which time every
    // gated edge of that rising edge has arrived.
    always @(posedge clk) begin
        cycle++;
        test_sample = test_enable;
        select0_sample = p0_en;
        write_sample = p0_we;
        address0_sample = p0_addr;
        select1_sample = p1_en;
        address1_sample = p1_addr;
    end

    always @(negedge clk) begin
        if (cycle != 0) begin
            check_cycle();
        end
    end

    // print every summary and the verdict after the last monitor
    final begin
        if (cycle == 0) begin
            report("no clk edge in the whole run");
        end
        sram_clock_results::summaries[wrapper] = {
            $sformatf("cycles %0d, port 0 edges %0d, port 1 edges %0d, writes %0d, ", cycle, edges0, edges1, writes),
            $sformatf("extra port 1 edges %0d, held-row writes %0d, row collisions %0d, errors %0d", extra1, guarded,
                      collisions, errors)};
        sram_clock_results::finished++;
        if (sram_clock_results::finished == sram_clock_results::monitors) begin
            foreach (sram_clock_results::summaries[name]) begin
                $display("sram clock check: %s: %s", name, sram_clock_results::summaries[name]);
            end
            if (sram_clock_results::errors == 0) begin
                $display("SRAM CLOCK CHECK PASS");
            end else begin
                $display("SRAM CLOCK CHECK FAIL: %0d errors", sram_clock_results::errors);
            end
        end
    end

endmodule

bind mem_512x32 sram_clock_check #(
    .ADDRESS_BITS (9),
    .ROW_BITS     (7)
) u_sram_clock_check (
    .clk         (clk),
    .test_enable (test_enable),
    .p0_en       (p0_en),
    .p0_we       (p0_we),
    .p0_addr     (p0_addr),
    .p1_en       (p1_en),
    .p1_addr     (p1_addr),
    .port0_clk   (port0_clk),
    .port1_clk   (port1_clk)
);

bind mem_256x32 sram_clock_check #(
    .ADDRESS_BITS (8),
    .ROW_BITS     (7)
) u_sram_clock_check (
    .clk         (clk),
    .test_enable (test_enable),
    .p0_en       (p0_en),
    .p0_we       (p0_we),
    .p0_addr     (p0_addr),
    .p1_en       (p1_en),
    .p1_addr     (p1_addr),
    .port0_clk   (port0_clk),
    .port1_clk   (port1_clk)
);
