module ra_core #(
    parameter int LANES = 6
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        fail_clk,
    input  logic [31:0] fail_data,
    input  logic [8:0]  fail_row,
    input  logic [3:0]  fail_col,
    input  logic        fail_valid,
    input  logic        fail_end,
    input  logic        spi_cs_n,
    input  logic        spi_sclk,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        res_clk,
    output logic [7:0]  res_data,
    output logic        res_valid,
    input  logic        test_mode,
    input  logic        bist_mode,
    output logic        bist_done,
    output logic        bist_fail
);

    logic [12:0] drive = 13'd0;             // set by the bench
    logic [55:0] seen;

    assign {spi_miso, res_clk, res_data, res_valid, bist_done, bist_fail} = drive;
    assign seen = {core_clk, rst_n, fail_clk, fail_data, fail_row, fail_col, fail_valid, fail_end,
                   spi_cs_n, spi_sclk, spi_mosi, test_mode, bist_mode, 1'(LANES)};

endmodule
