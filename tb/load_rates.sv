// Clock gate load rates

package load_rate_counts;

    longint cycles;
    longint loads [string];
    string  group [string];

    // find part in text
    function automatic bit contains(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Name the group of a gate from its path: an SRAM port by its memory, a register gate by its kind.
    function automatic string group_of(string path);
        string parts [$];
        int    start;

        start = 0;
        for (int i = 0; i <= path.len(); i++) begin
            if (i == path.len() || path[i] == ".") begin
                parts.push_back(path.substr(start, i - 1));
                start = i + 1;
            end
        end
        for (int i = 1; i < parts.size(); i++) begin
            if (parts[i] == "u_port0_gate" || parts[i] == "u_port1_gate") begin
                return {parts[i - 1], " port ", parts[i].substr(6, 6)};
            end
        end
        if (contains(path, "u_length_gate")) begin
            return "circuit length";
        end
        if (contains(path, "u_desired_gate")) begin
            return "circuit desired delay";
        end
        if (contains(path, "u_silence_gate")) begin
            return "circuit silence count";
        end
        if (contains(path, "u_word_gate")) begin
            return "burst FIFO word";
        end
        return "other";
    endfunction

endpackage

// count one gate's open cycles
module load_rate_gate (
    input logic clk,
    input logic enable
);

    string path;

    initial begin
        path = $sformatf("%m");
        load_rate_counts::loads[path] = 0;
        load_rate_counts::group[path] = load_rate_counts::group_of(path);
    end

    always @(posedge clk) begin
        if (enable === 1'b1) begin
            load_rate_counts::loads[path] += 1;
        end
    end

endmodule

// count cycles and print the rates at the end
module load_rate_report (
    input logic clk
);

    initial begin
        load_rate_counts::cycles = 0;
    end

    always @(posedge clk) begin
        load_rate_counts::cycles += 1;
    end

    final begin
        longint gates [string];
        longint total [string];
        longint least [string];
        longint most [string];
        real    cycles;

        cycles = real'(load_rate_counts::cycles);
        foreach (load_rate_counts::loads[path]) begin
            string  name;
            longint count;

            name = load_rate_counts::group[path];
            count = load_rate_counts::loads[path];
            if (!gates.exists(name)) begin
                gates[name] = 0;
                total[name] = 0;
                least[name] = count;
                most[name] = count;
            end
            gates[name] += 1;
            total[name] += count;
            if (count < least[name]) begin
                least[name] = count;
            end
            if (count > most[name]) begin
                most[name] = count;
            end
        end

        $display("load rates: %0d core_clk cycles, %0d clock gates", load_rate_counts::cycles, load_rate_counts::loads.num());
        foreach (gates[name]) begin
            $display("load rates: %s: %0d gates, %0d loads, rate %.5f mean, %.5f least, %.5f most", name, gates[name],
                total[name], real'(total[name]) / (real'(gates[name]) * cycles), real'(least[name]) / cycles,
                real'(most[name]) / cycles);
        end
    end

endmodule

bind clock_gate load_rate_gate u_load_rate (
    .clk    (clk),
    .enable (enable)
);

bind butare_jbm load_rate_report u_load_rate_report (
    .clk (core_clk)
);
