// One bitmap bank with its read register, column mask, lowest-fail search and BIST compare.
module ra_bank_slice (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_clear,
    input  logic        test_mode,

    // ACCUMULATOR AND CLEAR
    input  logic        access_read,
    input  logic        access_write,
    input  logic [8:0]  access_address,
    input  logic        access_write_data,
    input  logic [63:0] access_write_mask,
    output logic [63:0] read_word,

    // MUST-REPAIR
    input  logic        sweep_read,
    input  logic [8:0]  sweep_address,
    input  logic        mask_load,
    input  logic        mask_half,
    input  logic [31:0] mask_bits,
    output logic        row_has_fail,
    input  logic        extract_clear,
    input  logic        extract_load,
    input  logic        extract_take,
    output logic        extract_any,
    output logic        extract_many,
    output logic [5:0]  extract_index,

    // BIST
    input  logic        bist_enable,
    input  logic        bist_memory_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic        bist_data,
    input  logic        bist_check,
    input  logic        bist_expect,
    output logic        bist_mismatch
);

    // BANK MACRO
    logic [63:0] macro_read_data;

    ra_sram_512x64 u_bank (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .memory_enable      (access_read | access_write | sweep_read),
        .write_enable       (access_write),
        .read_enable        (access_read | sweep_read),
        .address            (sweep_read ? sweep_address : access_address),
        .write_data         ({64{access_write_data}}),
        .write_mask         (access_write_mask),
        .read_data          (macro_read_data),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write_enable  (bist_write),
        .bist_read_enable   (bist_read),
        .bist_address       (bist_address),
        .bist_write_data    ({64{bist_data}})
    );

    // The macro keeps its output until the next read, so the read register
    // follows it every cycle and holds a word for as long as no read is
    // issued. It needs no soft reset, since it follows the macro again in the
    // next cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= '0;
        end else begin
            read_word <= macro_read_data;
        end
    end

    // COLUMN MASK
    logic [63:0] column_mask;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_mask <= '0;
        end else if (soft_clear) begin
            column_mask <= '0;
        end else if (mask_load) begin
            if (mask_half) begin
                column_mask[63:32] <= mask_bits;
            end else begin
                column_mask[31:0] <= mask_bits;
            end
        end
    end

    logic [63:0] unmasked;
    assign unmasked     = read_word & ~column_mask;
    assign row_has_fail = |unmasked;

    // LOWEST REMAINING FAIL
    // The slice keeps the lowest fail of its remaining bits in registers, so a
    // take or a load from the must-repair unit only enables them. The next
    // source is chosen locally: a slice with more than one fail left goes on
    // with its own bits, and any other slice is empty after the take and
    // loads the new row.
    logic [63:0] remaining;
    logic [63:0] lowest;                // one-hot, lowest set bit of remaining
    logic [63:0] source;
    logic [63:0] prefix [7];
    logic [63:0] below;                 // set where a lower bit of source is set
    logic [63:0] next_lowest;
    logic [5:0]  next_index;

    assign source    = extract_many ? (remaining & ~lowest) : unmasked;
    assign prefix[0] = {source[62:0], 1'b0};

    for (genvar level = 0; level < 6; level++) begin : g_prefix
        localparam int SPAN = 1 << level;
        assign prefix[level+1] = prefix[level] | {prefix[level][63-SPAN:0], {SPAN{1'b0}}};
    end

    assign below       = prefix[6];
    assign next_lowest = source & ~below;

    always_comb begin
        next_index = '0;
        for (int i = 0; i < 64; i++) begin
            if (next_lowest[i]) begin
                next_index = next_index | 6'(i);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining     <= '0;
            lowest        <= '0;
            extract_any   <= 1'b0;
            extract_many  <= 1'b0;
            extract_index <= '0;
        end else if (soft_clear) begin
            remaining     <= '0;
            lowest        <= '0;
            extract_any   <= 1'b0;
            extract_many  <= 1'b0;
            extract_index <= '0;
        end else begin
            assert (!(extract_load && extract_many));
            if (extract_clear || (extract_take && !extract_many && !extract_load)) begin
                remaining     <= '0;
                lowest        <= '0;
                extract_any   <= 1'b0;
                extract_many  <= 1'b0;
                extract_index <= '0;
            end else if (extract_load || extract_take) begin
                remaining     <= source;
                lowest        <= next_lowest;
                extract_any   <= |source;
                extract_many  <= |(source & below);
                extract_index <= next_index;
            end
        end
    end

    // BIST COMPARE
    // The mismatch is registered here because the compare sites are spread
    // over the die and ra_mbist takes it one cycle after bist_check.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_mismatch <= 1'b0;
        end else begin
            bist_mismatch <= bist_check & (read_word != {64{bist_expect}});
        end
    end

endmodule
