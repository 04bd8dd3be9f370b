`timescale 1ns / 1ps

// The kit has no model of the bond pad, which carries no logic.
module bondpad_70x70 (
    inout pad
);
endmodule

module ra_chip_scan_tb;

    localparam real    PERIOD       = 40.0;
    localparam integer CHAINS       = 8;
    localparam integer MACROS       = 12;
    localparam integer PREAMBLE     = 8;
    localparam integer STREAM_LIMIT = 8192;

    reg core_clk  = 1'b0;
    reg fail_clk  = 1'b0;
    reg rst_n     = 1'b1;
    reg spi_cs_n  = 1'b1;
    reg spi_sclk  = 1'b0;
    reg spi_mosi  = 1'b0;
    reg test_mode = 1'b1;
    reg scan_en   = 1'b1;
    reg bist_mode = 1'b0;

    reg [31:0] fail_data  = 32'd0;
    reg [8:0]  fail_row   = 9'd0;
    reg [3:0]  fail_col   = 4'd0;
    reg        fail_valid = 1'b0;
    reg        fail_end   = 1'b0;

    wire       spi_miso;
    wire       res_clk;
    wire [7:0] res_data;
    wire       res_valid;
    wire       bist_done;
    wire       bist_fail;

    ra_chip dut (
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .fail_clk   (fail_clk),
        .fail_data  (fail_data),
        .fail_row   (fail_row),
        .fail_col   (fail_col),
        .fail_valid (fail_valid),
        .fail_end   (fail_end),
        .spi_cs_n   (spi_cs_n),
        .spi_sclk   (spi_sclk),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .res_clk    (res_clk),
        .res_data   (res_data),
        .res_valid  (res_valid),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .bist_mode  (bist_mode),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail)
    );

    // Rising edges at 20 ns + k * 40 ns. The bench drives and samples 10 ns after each falling edge.
    always #(PERIOD / 2.0) core_clk = ~core_clk;

    // MACRO ENABLES
    // A_MEN, A_BIST_EN and A_BIST_MEN of every macro, three bits a macro
    wire [3*MACROS-1:0] macro_enables;

    assign macro_enables[2:0] = {
        dut.\u_core.g_slice[0].u_slice.u_bank.u_macro .A_MEN,
        dut.\u_core.g_slice[0].u_slice.u_bank.u_macro .A_BIST_EN,
        dut.\u_core.g_slice[0].u_slice.u_bank.u_macro .A_BIST_MEN};
    assign macro_enables[5:3] = {
        dut.\u_core.g_slice[1].u_slice.u_bank.u_macro .A_MEN,
        dut.\u_core.g_slice[1].u_slice.u_bank.u_macro .A_BIST_EN,
        dut.\u_core.g_slice[1].u_slice.u_bank.u_macro .A_BIST_MEN};
    assign macro_enables[8:6] = {
        dut.\u_core.g_slice[2].u_slice.u_bank.u_macro .A_MEN,
        dut.\u_core.g_slice[2].u_slice.u_bank.u_macro .A_BIST_EN,
        dut.\u_core.g_slice[2].u_slice.u_bank.u_macro .A_BIST_MEN};
    assign macro_enables[11:9] = {
        dut.\u_core.g_slice[3].u_slice.u_bank.u_macro .A_MEN,
        dut.\u_core.g_slice[3].u_slice.u_bank.u_macro .A_BIST_EN,
        dut.\u_core.g_slice[3].u_slice.u_bank.u_macro .A_BIST_MEN};
    assign macro_enables[14:12] = {
        dut.\u_core.g_slice[4].u_slice.u_bank.u_macro .A_MEN,
        dut.\u_core.g_slice[4].u_slice.u_bank.u_macro .A_BIST_EN,
        dut.\u_core.g_slice[4].u_slice.u_bank.u_macro .A_BIST_MEN};
    assign macro_enables[17:15] = {
        dut.\u_core.g_slice[5].u_slice.u_bank.u_macro .A_MEN,
        dut.\u_core.g_slice[5].u_slice.u_bank.u_macro .A_BIST_EN,
        dut.\u_core.g_slice[5].u_slice.u_bank.u_macro .A_BIST_MEN};
    assign macro_enables[20:18] = {
        dut.\u_core.g_slice[6].u_slice.u_bank.u_macro .A_MEN,
        dut.\u_core.g_slice[6].u_slice.u_bank.u_macro .A_BIST_EN,
        dut.\u_core.g_slice[6].u_slice.u_bank.u_macro .A_BIST_MEN};
    assign macro_enables[23:21] = {
        dut.\u_core.g_slice[7].u_slice.u_bank.u_macro .A_MEN,
        dut.\u_core.g_slice[7].u_slice.u_bank.u_macro .A_BIST_EN,
        dut.\u_core.g_slice[7].u_slice.u_bank.u_macro .A_BIST_MEN};
    assign macro_enables[26:24] = {
        dut.\u_core.u_counter.g_column_macros[0].u_columns.u_macro .A_MEN,
        dut.\u_core.u_counter.g_column_macros[0].u_columns.u_macro .A_BIST_EN,
        dut.\u_core.u_counter.g_column_macros[0].u_columns.u_macro .A_BIST_MEN};
    assign macro_enables[29:27] = {
        dut.\u_core.u_counter.g_column_macros[1].u_columns.u_macro .A_MEN,
        dut.\u_core.u_counter.g_column_macros[1].u_columns.u_macro .A_BIST_EN,
        dut.\u_core.u_counter.g_column_macros[1].u_columns.u_macro .A_BIST_MEN};
    assign macro_enables[32:30] = {
        dut.\u_core.u_counter.u_rows.u_macro .A_MEN,
        dut.\u_core.u_counter.u_rows.u_macro .A_BIST_EN,
        dut.\u_core.u_counter.u_rows.u_macro .A_BIST_MEN};
    assign macro_enables[35:33] = {
        dut.\u_core.u_faillist.u_list.u_macro .A_MEN,
        dut.\u_core.u_faillist.u_list.u_macro .A_BIST_EN,
        dut.\u_core.u_faillist.u_list.u_macro .A_BIST_MEN};

    function string macro_name(input integer index);
        case (index)
            8: macro_name = "u_counter column macro 0";
            9: macro_name = "u_counter column macro 1";
            10: macro_name = "u_counter row macro";
            11: macro_name = "u_faillist macro";
            default: macro_name = $sformatf("bank macro of slice %0d", index);
        endcase
    endfunction

    // Every change is watched, not only the sampled cycles, so a short pulse is also caught.
    reg              shifting = 1'b0;
    reg [MACROS-1:0] enable_seen = {MACROS{1'b0}};
    real             enable_time [0:MACROS-1];
    reg [2:0]        enable_value [0:MACROS-1];
    integer          macro;

    always @(macro_enables or shifting) begin
        if (shifting) begin
            for (macro = 0; macro < MACROS; macro = macro + 1) begin
                if (macro_enables[3*macro +: 3] !== 3'b000 && !enable_seen[macro]) begin
                    enable_seen[macro] = 1'b1;
                    enable_time[macro] = $realtime;
                    enable_value[macro] = macro_enables[3*macro +: 3];
                end
            end
        end
    end

    // RESULTS
    integer passed = 0;
    integer failed = 0;

    task report(input string name, input ok, input string detail);
        begin
            if (ok) begin
                $display("PASS %0s: %0s", name, detail);
                passed = passed + 1;
            end else begin
                $display("FAIL %0s: %0s", name, detail);
                failed = failed + 1;
            end
        end
    endtask

    task finish_run;
        begin
            $display("%0d passed, %0d failed", passed, failed);
            $finish(0);
        end
    endtask

    // CHAIN LENGTHS
    string  chain_file;
    string  line;
    integer file;
    integer fields;
    integer chain;
    integer length [0:CHAINS-1];
    integer lockups [0:CHAINS-1];
    integer number;
    integer chain_length;
    integer chain_lockups;
    integer longest;
    integer listed;

    task read_chains;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length[chain] = 0;
            end
            listed = 0;
            if (!$value$plusargs("chains=%s", chain_file)) begin
                report("chain_report", 1'b0, "no +chains=FILE given");
                finish_run;
            end
            file = $fopen(chain_file, "r");
            if (file == 0) begin
                report("chain_report", 1'b0, {"cannot open ", chain_file});
                finish_run;
            end
            while ($fgets(line, file)) begin
                fields = $sscanf(line, "%d %d %d", number, chain_length, chain_lockups);
                if (fields == 3 && number >= 0 && number < CHAINS && chain_length > 0) begin
                    length[number] = chain_length;
                    lockups[number] = chain_lockups;
                    listed = listed + 1;
                end
            end
            $fclose(file);
            longest = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] > longest) begin
                    longest = length[chain];
                end
            end
            report("chain_report", listed == CHAINS && longest > 0,
                   $sformatf("%0d chains listed in %0s, longest %0d flops", listed, chain_file, longest));
            if (listed != CHAINS || longest == 0) begin
                finish_run;
            end
        end
    endtask

    // STREAM
    // Eight ones lead the 0011 pattern, so a chain shorter than listed shows
    // a 0 where a 1 is expected. A longer chain shows the unknown start state
    // of its flops instead, and the random section catches either.
    reg [CHAINS-1:0] stream   [0:STREAM_LIMIT-1];
    reg [CHAINS-1:0] captured [0:STREAM_LIMIT-1];
    integer pattern_end;
    integer random_end;
    integer cycles;
    integer cycle;
    integer seed;

    task build_stream;
        begin
            pattern_end = PREAMBLE + 4 * ((longest + 3) / 4) + 4;
            random_end = pattern_end + longest + 8;
            cycles = random_end + longest;
            if (!$value$plusargs("seed=%d", seed)) begin
                seed = 1;
            end
            if (cycles > STREAM_LIMIT) begin
                report("stream", 1'b0, $sformatf("%0d cycles exceed the limit of %0d", cycles, STREAM_LIMIT));
                finish_run;
            end
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                if (cycle < PREAMBLE) begin
                    stream[cycle] = {CHAINS{1'b1}};
                end else if (cycle < pattern_end) begin
                    stream[cycle] = {CHAINS{(cycle - PREAMBLE) % 4 >= 2}};
                end else if (cycle < random_end) begin
                    stream[cycle] = $random(seed);
                end else begin
                    stream[cycle] = {CHAINS{1'b0}};
                end
            end
        end
    endtask

    // COMPARE
    // A lockup latch is open while its launching clock is low, so it passes
    // the bit on in the same cycle. The listed length is therefore expected
    // exactly, with no stage added for the latch.
    integer index;
    integer mismatches;
    integer first_mismatch;

    task compare(input integer chain, input integer first, input integer last, input string name);
        begin
            mismatches = 0;
            first_mismatch = -1;
            for (index = first; index < last; index = index + 1) begin
                if (captured[index + length[chain]][chain] !== stream[index][chain]) begin
                    mismatches = mismatches + 1;
                    if (first_mismatch < 0) begin
                        first_mismatch = index;
                    end
                end
            end
            if (mismatches == 0) begin
                report($sformatf("chain %0d %0s", chain, name), 1'b1,
                       $sformatf("%0d bits out after %0d cycles, through %0d lockup latch%0s",
                                 last - first, length[chain], lockups[chain],
                                 lockups[chain] == 1 ? "" : "es"));
            end else begin
                report($sformatf("chain %0d %0s", chain, name), 1'b0,
                       $sformatf("%0d of %0d bits wrong after %0d cycles, first bit %0d sent %b read %b",
                                 mismatches, last - first, length[chain], first_mismatch,
                                 stream[first_mismatch][chain],
                                 captured[first_mismatch + length[chain]][chain]));
            end
        end
    endtask

    // SHIFT
    initial begin
        read_chains;
        build_stream;

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #(cycle * PERIOD + PERIOD / 4.0 - $realtime);
            shifting = 1'b1;
            captured[cycle] = res_data;
            fail_data[CHAINS-1:0] = stream[cycle];
        end
        #(PERIOD / 2.0);
        shifting = 1'b0;

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compare(chain, 0, pattern_end, "0011");
            compare(chain, pattern_end, random_end, "random");
        end
        for (macro = 0; macro < MACROS; macro = macro + 1) begin
            if (enable_seen[macro]) begin
                report({macro_name(macro), " enables"}, 1'b0,
                       $sformatf("A_MEN, A_BIST_EN, A_BIST_MEN = %b at %0.1f ns while shifting",
                                 enable_value[macro], enable_time[macro]));
            end else begin
                report({macro_name(macro), " enables"}, 1'b1,
                       $sformatf("A_MEN, A_BIST_EN and A_BIST_MEN low for %0d shift cycles", cycles));
            end
        end

        finish_run;
    end

endmodule
