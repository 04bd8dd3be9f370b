module ra_macro_site
  import ra_tb_model::*;
#(
    parameter string KIND = ""             // bank, row, column or list
) (
    input logic A_CLK,
    input logic A_MEN,
    input logic A_WEN,
    input logic A_REN,
    input logic A_BIST_EN,
    input logic A_BIST_MEN,
    input logic A_BIST_WEN,
    input logic A_BIST_REN
);

  // PIN CHECKS
  // The macros are single-port. With A_WEN and A_REN high together the
  // model passes the written word to A_DOUT, which no read asks for. The
  // check is held off while the bench holds rst_n low.
  always @(posedge A_CLK)
    if (ra_chip_tb.rst_n) begin
      if (!A_BIST_EN && A_MEN && A_WEN && A_REN)
        $error("%m: A_WEN and A_REN high together");
      if (A_BIST_EN && A_BIST_MEN && A_BIST_WEN && A_BIST_REN)
        $error("%m: A_BIST_WEN and A_BIST_REN high together");
    end

  // FAULTS
  // +fault=KIND puts one fault into one macro of that kind, at a cell or
  // word that the bench's probe region never uses. +fault=pair puts stuck
  // cells into bank 5 and column macro 10 at word 19. The bank and column
  // macros are told apart by the generate index in their instance name,
  // which the RTL, the RTL as the sign-off command's Yosys reading flattens
  // it, and the netlists all keep.
  function automatic bit path_has(input string path, input string part);
    for (int index = 0; index + part.len() <= path.len(); index++)
      if (path.substr(index, index + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  string fault = "";
  bit faulty = 0;
  bit order_faulty = 0;
  bit neighbour_written = 0;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    case (KIND)
      "bank": faulty = (fault == KIND || fault == "pair") && path_has($sformatf("%m"), "g_slice[5]");
      "column": faulty = (fault == KIND || fault == "pair") && path_has($sformatf("%m"), "g_column_macros[1]");
      "row": begin
        faulty = fault == KIND;
        order_faulty = fault == "row_order";
      end
      default: faulty = fault == KIND;
    endcase
    if (faulty || order_faulty)
      $display("fault %s in %m", fault);
  end

  // Stuck-at cells are cleared after every edge, so a written 1 is never read.
  // The row macro has address faults instead: a write to word 301 also lands
  // in word 300, or (row_order) an access to word 303 straight after one to
  // word 300 reaches word 300. The order fault swaps the two words at the
  // falling edge before that access and swaps them back at the next one, so
  // a read returns word 300 and a write lands there.
  if (KIND == "row") begin : g_address_fault
    int last_address = -1;
    bit swapped = 0;
    logic [15:0] held;

    always @(posedge A_CLK) begin
      neighbour_written = i_SRAM_1P_behavioral_bm_bist.MEN_MUX &&
                          i_SRAM_1P_behavioral_bm_bist.WEN_MUX &&
                          i_SRAM_1P_behavioral_bm_bist.ADDR_MUX == 9'(ROW_WRITTEN_WORD);
      if (i_SRAM_1P_behavioral_bm_bist.MEN_MUX &&
          (i_SRAM_1P_behavioral_bm_bist.WEN_MUX || i_SRAM_1P_behavioral_bm_bist.REN_MUX))
        last_address = int'(i_SRAM_1P_behavioral_bm_bist.ADDR_MUX);
    end

    always @(negedge A_CLK) begin
      if (faulty && neighbour_written)
        i_SRAM_1P_behavioral_bm_bist.memory[ROW_COPY_WORD] =
            i_SRAM_1P_behavioral_bm_bist.memory[ROW_WRITTEN_WORD];

      if (swapped || (order_faulty && last_address == ORDER_FROM_WORD &&
                      i_SRAM_1P_behavioral_bm_bist.MEN_MUX &&
                      (i_SRAM_1P_behavioral_bm_bist.WEN_MUX || i_SRAM_1P_behavioral_bm_bist.REN_MUX) &&
                      i_SRAM_1P_behavioral_bm_bist.ADDR_MUX == 9'(ORDER_TO_WORD))) begin
        held = i_SRAM_1P_behavioral_bm_bist.memory[ORDER_FROM_WORD];
        i_SRAM_1P_behavioral_bm_bist.memory[ORDER_FROM_WORD] =
            i_SRAM_1P_behavioral_bm_bist.memory[ORDER_TO_WORD];
        i_SRAM_1P_behavioral_bm_bist.memory[ORDER_TO_WORD] = held;
        swapped = !swapped;
      end
    end
  end else begin : g_stuck_cell
    localparam int WORD = KIND == "bank" ? BANK_STUCK_WORD :
                          KIND == "column" ? COLUMN_STUCK_WORD : LIST_STUCK_WORD;
    localparam int BIT = KIND == "bank" ? BANK_STUCK_BIT :
                         KIND == "column" ? COLUMN_STUCK_BIT : LIST_STUCK_BIT;

    always @(negedge A_CLK)
      if (faulty)
        i_SRAM_1P_behavioral_bm_bist.memory[fault == "pair" ? PAIR_WORD : WORD][BIT] = 1'b0;
  end

endmodule

// Each site is bound into the kit's macro model, whose pins it reads by name.
bind RM_IHPSG13_1P_512x64_c2_bm_bist ra_macro_site #(.KIND("bank")) u_site (.*);
bind RM_IHPSG13_1P_512x16_c2_bm_bist ra_macro_site #(.KIND("row")) u_site (.*);
bind RM_IHPSG13_1P_64x64_c2_bm_bist ra_macro_site #(.KIND("column")) u_site (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist ra_macro_site #(.KIND("list")) u_site (.*);
