// Pad ring, scan output multiplexers and the core.
module ra_chip #(
    parameter int LANES = 4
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
    input  logic        scan_en,
    input  logic        bist_mode,
    output logic        bist_done,
    output logic        bist_fail
);

    logic        core_clk_in;
    logic        rst_n_in;
    logic        fail_clk_in;
    logic [31:0] fail_data_in;
    logic [8:0]  fail_row_in;
    logic [3:0]  fail_col_in;
    logic        fail_valid_in;
    logic        fail_end_in;
    logic        spi_cs_n_in;
    logic        spi_sclk_in;
    logic        spi_mosi_in;
    logic        spi_miso_out;
    logic        res_clk_out;
    logic [7:0]  res_data_out;
    logic        res_valid_out;
    logic        test_mode_in;
    logic        bist_mode_in;
    logic        bist_done_out;
    logic        bist_fail_out;
    logic [7:0]  core_res_data;

    // The scan flow connects the SCE pin of every scan flop to this net,
    // so it has no load in RTL and must survive synthesis.
    (* keep *) logic scan_enable;

    // The scan flow replaces each tie cell with the end of chain i.
    (* keep *) logic [7:0] scan_out;

    // PADS
    // SOUTH EDGE, WEST TO EAST
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_0 (.pad(fail_data[0]), .p2c(fail_data_in[0]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_1 (.pad(fail_data[1]), .p2c(fail_data_in[1]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_2 (.pad(fail_data[2]), .p2c(fail_data_in[2]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_3 (.pad(fail_data[3]), .p2c(fail_data_in[3]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_4 (.pad(fail_data[4]), .p2c(fail_data_in[4]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_5 (.pad(fail_data[5]), .p2c(fail_data_in[5]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_6 (.pad(fail_data[6]), .p2c(fail_data_in[6]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_7 (.pad(fail_data[7]), .p2c(fail_data_in[7]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_8 (.pad(fail_data[8]), .p2c(fail_data_in[8]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_9 (.pad(fail_data[9]), .p2c(fail_data_in[9]));
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_10 (.pad(fail_data[10]), .p2c(fail_data_in[10]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_11 (.pad(fail_data[11]), .p2c(fail_data_in[11]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_12 (.pad(fail_data[12]), .p2c(fail_data_in[12]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_13 (.pad(fail_data[13]), .p2c(fail_data_in[13]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_14 (.pad(fail_data[14]), .p2c(fail_data_in[14]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_15 (.pad(fail_data[15]), .p2c(fail_data_in[15]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_16 (.pad(fail_data[16]), .p2c(fail_data_in[16]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_17 (.pad(fail_data[17]), .p2c(fail_data_in[17]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_18 (.pad(fail_data[18]), .p2c(fail_data_in[18]));

    // WEST EDGE, SOUTH TO NORTH
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_19 (.pad(fail_data[19]), .p2c(fail_data_in[19]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_20 (.pad(fail_data[20]), .p2c(fail_data_in[20]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_21 (.pad(fail_data[21]), .p2c(fail_data_in[21]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_22 (.pad(fail_data[22]), .p2c(fail_data_in[22]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_23 (.pad(fail_data[23]), .p2c(fail_data_in[23]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_24 (.pad(fail_data[24]), .p2c(fail_data_in[24]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_25 (.pad(fail_data[25]), .p2c(fail_data_in[25]));
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_west_0 ();
    (* keep *) sg13g2_IOPadIn      u_pad_fail_clk (.pad(fail_clk), .p2c(fail_clk_in));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_valid (.pad(fail_valid), .p2c(fail_valid_in));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_end (.pad(fail_end), .p2c(fail_end_in));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_26 (.pad(fail_data[26]), .p2c(fail_data_in[26]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_27 (.pad(fail_data[27]), .p2c(fail_data_in[27]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_28 (.pad(fail_data[28]), .p2c(fail_data_in[28]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_29 (.pad(fail_data[29]), .p2c(fail_data_in[29]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_30 (.pad(fail_data[30]), .p2c(fail_data_in[30]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_data_31 (.pad(fail_data[31]), .p2c(fail_data_in[31]));
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west_1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_west_1 ();

    // EAST EDGE, SOUTH TO NORTH
    (* keep *) sg13g2_IOPadIn      u_pad_fail_row_0 (.pad(fail_row[0]), .p2c(fail_row_in[0]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_row_1 (.pad(fail_row[1]), .p2c(fail_row_in[1]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_row_2 (.pad(fail_row[2]), .p2c(fail_row_in[2]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_row_3 (.pad(fail_row[3]), .p2c(fail_row_in[3]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_row_4 (.pad(fail_row[4]), .p2c(fail_row_in[4]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_row_5 (.pad(fail_row[5]), .p2c(fail_row_in[5]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_row_6 (.pad(fail_row[6]), .p2c(fail_row_in[6]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_row_7 (.pad(fail_row[7]), .p2c(fail_row_in[7]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_row_8 (.pad(fail_row[8]), .p2c(fail_row_in[8]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_col_0 (.pad(fail_col[0]), .p2c(fail_col_in[0]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_col_1 (.pad(fail_col[1]), .p2c(fail_col_in[1]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_col_2 (.pad(fail_col[2]), .p2c(fail_col_in[2]));
    (* keep *) sg13g2_IOPadIn      u_pad_fail_col_3 (.pad(fail_col[3]), .p2c(fail_col_in[3]));
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

    // NORTH EDGE, WEST TO EAST
    (* keep *) sg13g2_IOPadIn      u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
    (* keep *) sg13g2_IOPadIn      u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
    (* keep *) sg13g2_IOPadIn      u_pad_scan_en (.pad(scan_en), .p2c(scan_enable));
    (* keep *) sg13g2_IOPadIn      u_pad_bist_mode (.pad(bist_mode), .p2c(bist_mode_in));
    (* keep *) sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_out));
    (* keep *) sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_out));
    (* keep *) sg13g2_IOPadIn      u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
    (* keep *) sg13g2_IOPadIn      u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_in));
    (* keep *) sg13g2_IOPadIn      u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
    (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_out));
    (* keep *) sg13g2_IOPadOut16mA u_pad_res_data_0 (.pad(res_data[0]), .c2p(res_data_out[0]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_res_data_1 (.pad(res_data[1]), .c2p(res_data_out[1]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_res_data_2 (.pad(res_data[2]), .c2p(res_data_out[2]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_res_data_3 (.pad(res_data[3]), .c2p(res_data_out[3]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_res_data_4 (.pad(res_data[4]), .c2p(res_data_out[4]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_res_data_5 (.pad(res_data[5]), .c2p(res_data_out[5]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_res_data_6 (.pad(res_data[6]), .c2p(res_data_out[6]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_res_data_7 (.pad(res_data[7]), .c2p(res_data_out[7]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_res_valid (.pad(res_valid), .c2p(res_valid_out));
    (* keep *) sg13g2_IOPadOut16mA u_pad_res_clk (.pad(res_clk), .c2p(res_clk_out));
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north ();
    (* keep *) sg13g2_IOPadIn      u_pad_core_clk (.pad(core_clk), .p2c(core_clk_in));

    // CORE
    ra_core #(
        .LANES (LANES)
    ) u_core (
        .core_clk   (core_clk_in),
        .rst_n      (rst_n_in),
        .fail_clk   (fail_clk_in),
        .fail_data  (fail_data_in),
        .fail_row   (fail_row_in),
        .fail_col   (fail_col_in),
        .fail_valid (fail_valid_in),
        .fail_end   (fail_end_in),
        .spi_cs_n   (spi_cs_n_in),
        .spi_sclk   (spi_sclk_in),
        .spi_mosi   (spi_mosi_in),
        .spi_miso   (spi_miso_out),
        .res_clk    (res_clk_out),
        .res_data   (core_res_data),
        .res_valid  (res_valid_out),
        .test_mode  (test_mode_in),
        .bist_mode  (bist_mode_in),
        .bist_done  (bist_done_out),
        .bist_fail  (bist_fail_out)
    );

    // SCAN OUTPUTS
    for (genvar i = 0; i < 8; i++) begin : g_scan_out
        (* keep *) ra_tie_low u_scan_tie (
            .low (scan_out[i])
        );

        ra_test_mux u_test_mux (
            .functional_in (core_res_data[i]),
            .test_in       (scan_out[i]),
            .test_mode     (test_mode_in),
            .out           (res_data_out[i])
        );
    end

endmodule
