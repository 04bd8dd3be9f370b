// Fail list macro with its read register and BIST compare.
module ra_faillist (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       soft_clear,
    input  logic       test_mode,

    input  logic       write,
    input  logic [7:0] write_address,
    input  logic [8:0] write_row,
    input  logic [8:0] write_column,

    input  logic       read,
    input  logic [7:0] read_address,
    output logic [8:0] read_row,
    output logic [8:0] read_column,

    // BIST
    input  logic       bist_enable,
    input  logic       bist_memory_enable,
    input  logic       bist_write,
    input  logic       bist_read,
    input  logic [8:0] bist_address,
    input  logic       bist_data,
    input  logic       bist_check,
    input  logic       bist_expect,
    output logic       bist_mismatch
);

    // LIST MACRO
    logic [31:0] macro_read_data;
    logic [31:0] read_entry;
    logic        bist_range;

    assign bist_range = !bist_address[8];

    ra_sram_256x32 u_list (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .memory_enable      (write | read),
        .write_enable       (write),
        .read_enable        (read & ~write),
        .address            (write ? write_address : read_address),
        .write_data         ({7'd0, write_column, 7'd0, write_row}),
        .write_mask         ({32{1'b1}}),
        .read_data          (macro_read_data),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable & bist_range),
        .bist_write_enable  (bist_write),
        .bist_read_enable   (bist_read),
        .bist_address       (bist_address[7:0]),
        .bist_write_data    ({32{bist_data}})
    );

    // READ REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_entry <= '0;
        end else if (soft_clear) begin
            read_entry <= '0;
        end else begin
            read_entry <= macro_read_data;
        end
    end

    assign read_row    = read_entry[8:0];
    assign read_column = read_entry[24:16];

    // BIST COMPARE
    logic [1:0] range_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            range_delay <= '0;
        end else if (soft_clear) begin
            range_delay <= '0;
        end else begin
            range_delay <= {range_delay[0], bist_range};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_mismatch <= 1'b0;
        end else if (soft_clear) begin
            bist_mismatch <= 1'b0;
        end else begin
            bist_mismatch <= bist_check & range_delay[1] & (read_entry != {32{bist_expect}});
        end
    end

endmodule
