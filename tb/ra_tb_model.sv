`timescale 1ns / 1ps

package ra_tb_model;

  // MAP AND COUNTS
  logic [511:0] bitmap [512];
  int row_total [512];
  int column_total [512];

  function automatic void clear_map();
    for (int row = 0; row < 512; row++) begin
      bitmap[row] = '0;
      row_total[row] = 0;
      column_total[row] = 0;
    end
  endfunction

  function automatic void apply_word(input int row, input int word, input logic [31:0] data);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      int column;
      column = 32 * word + bit_index;
      if (data[bit_index] && !bitmap[row][column]) begin
        bitmap[row][column] = 1'b1;
        row_total[row]++;
        column_total[column]++;
      end
    end
  endfunction

  function automatic int row_count(input int row);
    return (row_total[row] > 255) ? 255 : row_total[row];
  endfunction

  function automatic int column_count(input int column);
    return (column_total[column] > 15) ? 15 : column_total[column];
  endfunction

  // ANALYSIS RESULT
  int result_outcome;
  int result_list_length;
  int result_subtree;
  int result_nodes;
  int result_line_count;
  int result_lines [16];                 // type in bit 9, address in bits 8:0

  int list_row [256];
  int list_column [256];

  // one subtree, cycle by cycle; returns 0 no solution, 1 solution, 2 budget exhausted
  function automatic int run_subtree(input int subtree, input int length, input int rows_free_start,
                                     input int columns_free_start, input int budget,
                                     output int nodes, output int depth,
                                     output int frame_column [16], output int frame_address [16]);
    int frame_row [16];
    int frame_entry_column [16];
    bit frame_tried [16];
    int rows_free;
    int columns_free;
    int quiet;
    int entry;
    bit backtracking;

    rows_free = rows_free_start;
    columns_free = columns_free_start;
    nodes = 0;
    depth = 0;
    quiet = 0;
    entry = 0;
    backtracking = 0;

    forever begin
      int row;
      int column;
      row = list_row[entry];
      column = list_column[entry];

      if (!backtracking) begin
        bit covered;
        covered = 0;
        for (int level = 0; level < depth; level++) begin
          if (frame_column[level] == 0 && frame_address[level] == row)
            covered = 1;
          if (frame_column[level] == 1 && frame_address[level] == column)
            covered = 1;
        end

        if (covered) begin
          quiet++;
          if (quiet == length)
            return 1;
        end else if (depth < 3) begin
          bit choose_column;
          choose_column = subtree[2 - depth];
          if ((choose_column && columns_free == 0) || (!choose_column && rows_free == 0))
            return 0;
          if (nodes == budget)
            return 2;
          frame_column[depth] = choose_column;
          frame_address[depth] = choose_column ? column : row;
          frame_row[depth] = row;
          frame_entry_column[depth] = column;
          frame_tried[depth] = 1;
          if (choose_column)
            columns_free--;
          else
            rows_free--;
          depth++;
          nodes++;
          quiet = 0;
        end else if (rows_free > 0) begin
          if (nodes == budget)
            return 2;
          frame_column[depth] = 0;
          frame_address[depth] = row;
          frame_row[depth] = row;
          frame_entry_column[depth] = column;
          frame_tried[depth] = 0;
          rows_free--;
          depth++;
          nodes++;
          quiet = 0;
        end else if (columns_free > 0) begin
          if (nodes == budget)
            return 2;
          frame_column[depth] = 1;
          frame_address[depth] = column;
          frame_row[depth] = row;
          frame_entry_column[depth] = column;
          frame_tried[depth] = 1;
          columns_free--;
          depth++;
          nodes++;
          quiet = 0;
        end else begin
          backtracking = 1;
        end
      end else begin
        int top;
        top = depth - 1;
        if (top < 3)
          return 0;
        if (frame_column[top] == 0 && !frame_tried[top] && columns_free > 0) begin
          if (nodes == budget)
            return 2;
          frame_column[top] = 1;
          frame_address[top] = frame_entry_column[top];
          frame_tried[top] = 1;
          rows_free++;
          columns_free--;
          nodes++;
          quiet = 0;
          backtracking = 0;
        end else begin
          if (frame_column[top])
            columns_free++;
          else
            rows_free++;
          depth--;
        end
      end

      entry = (entry + 1 == length) ? 0 : entry + 1;
    end
  endfunction

  function automatic void analyse(input int spare_rows, input int spare_columns, input int budget);
    int forced_columns [$];
    int forced_rows [$];
    int rows_left;
    int columns_left;
    int bound;
    int length;
    bit overflow;
    bit [511:0] forced_column_mask;

    result_outcome = 0;
    result_list_length = 0;
    result_subtree = 0;
    result_nodes = 0;
    result_line_count = 0;
    for (int index = 0; index < 16; index++)
      result_lines[index] = 0;

    // forced lines
    forced_column_mask = '0;
    for (int column = 0; column < 512; column++) begin
      if (column_count(column) > spare_rows) begin
        forced_columns.push_back(column);
        forced_column_mask[column] = 1'b1;
      end
    end
    for (int row = 0; row < 512; row++)
      if (row_count(row) > spare_columns)
        forced_rows.push_back(row);
    if (forced_columns.size() > spare_columns || forced_rows.size() > spare_rows) begin
      result_outcome = 1;
      return;
    end

    // fail list
    rows_left = spare_rows - forced_rows.size();
    columns_left = spare_columns - forced_columns.size();
    bound = rows_left * spare_columns + columns_left * spare_rows;
    length = 0;
    overflow = 0;
    for (int row = 0; row < 512 && !overflow; row++) begin
      bit row_forced;
      row_forced = 0;
      foreach (forced_rows[index])
        if (forced_rows[index] == row)
          row_forced = 1;
      if (!row_forced && bitmap[row] != '0) begin
        for (int column = 0; column < 512 && !overflow; column++) begin
          if (bitmap[row][column] && !forced_column_mask[column]) begin
            length++;
            if (length > bound)
              overflow = 1;
            else begin
              list_row[length - 1] = row;
              list_column[length - 1] = column;
            end
          end
        end
      end
    end
    result_list_length = length;
    if (overflow) begin
      result_outcome = 2;
      return;
    end

    foreach (forced_columns[index])
      result_lines[result_line_count++] = 512 + forced_columns[index];
    foreach (forced_rows[index])
      result_lines[result_line_count++] = forced_rows[index];
    if (length == 0)
      return;

    // search, subtrees in order
    result_outcome = 3;
    for (int subtree = 0; subtree < 8; subtree++) begin
      int status;
      int nodes;
      int depth;
      int frame_column [16];
      int frame_address [16];
      status = run_subtree(subtree, length, rows_left, columns_left, budget, nodes, depth,
                           frame_column, frame_address);
      result_subtree = subtree;
      result_nodes = nodes;
      if (status == 1) begin
        result_outcome = 0;
        for (int level = 0; level < depth; level++)
          result_lines[result_line_count++] = 512 * frame_column[level] + frame_address[level];
        return;
      end
      if (status == 2) begin
        result_outcome = 4;
        result_line_count = 0;
        return;
      end
    end
    result_line_count = 0;
  endfunction

  // RECORD AND REGISTERS
  function automatic int record_length();
    return 3 + 2 * result_line_count;
  endfunction

  function automatic logic [7:0] record_byte(input int index, input int region, input bit dropped);
    int line;
    if (index == 0)
      return 8'(region);
    if (index == 1)
      return {4'h0, dropped, 3'(result_outcome)};
    if (index == 2)
      return 8'(result_line_count);
    line = result_lines[(index - 3) / 2];
    if ((index - 3) % 2 == 0)
      return {line[9], 6'h00, line[8]};
    return line[7:0];
  endfunction

  function automatic logic [31:0] result_register();
    return {7'h00, 9'(result_list_length), 3'h0, 5'(result_line_count), 5'h00, 3'(result_outcome)};
  endfunction

  // outcome 3 leaves the deciding subtree open, so only the region byte is defined
  function automatic logic [31:0] search_register(input int region);
    if (result_outcome == 1 || result_outcome == 2 || result_list_length == 0)
      return {24'h0, 8'(region)};
    return {16'(result_nodes), 5'h00, 3'(result_subtree), 8'(region)};
  endfunction

  function automatic logic [31:0] search_register_mask();
    return (result_outcome == 3) ? 32'h0000_00ff : 32'hffff_ffff;
  endfunction

  // MACRO FAULTS
  // The cells and words that the fault sites of the extra bench break. A
  // stuck cell reads 0. In the row macro a write to word 301 also lands in
  // word 300, and the order fault sends an access to word 303 that directly
  // follows one to word 300 to word 300 instead. The pair fault sticks a cell
  // of bank 5 and one of column macro 10 at word 19, whose address bits 0, 1
  // and 4 the other faults leave low.
  localparam int BANK_STUCK_WORD = 200;
  localparam int BANK_STUCK_BIT = 17;
  localparam int COLUMN_STUCK_WORD = 40;
  localparam int COLUMN_STUCK_BIT = 3;
  localparam int LIST_STUCK_WORD = 100;
  localparam int LIST_STUCK_BIT = 30;
  localparam int PAIR_WORD = 19;
  localparam int ROW_WRITTEN_WORD = 301;
  localparam int ROW_COPY_WORD = 300;
  localparam int ORDER_FROM_WORD = 300;
  localparam int ORDER_TO_WORD = 303;

  // MEMORY BIST
  // March C- over the macros that hold the fault, writing all zeros or all
  // ones to a word. The BIST steps through all 512 addresses at one access a
  // cycle, and a smaller macro is accessed only below its size. The walk ends
  // after stop_cycle cycles of the run. flip 1 swaps the word order in pairs,
  // to see what a wrong order shows. Returns the number of failing reads, or
  // -1 for an unknown fault, with BISTLOG and the failing macros of BIST.
  function automatic int march_fault(input string fault, input int flip, input int stop_cycle,
                                     output logic [31:0] log, output logic [11:0] failing);
    bit down [6] = '{0, 0, 0, 1, 1, 1};
    int read_value [6] = '{-1, 0, 1, 0, 1, 0};
    int write_value [6] = '{0, 1, 0, 1, 0, -1};
    logic [63:0] words [2][512];
    int macro [2];
    int depth [2];
    logic [63:0] ones [2];
    int stuck_word [2];
    int stuck_bit [2];
    int previous [2];
    int used;
    int reads;
    int cycle;

    // faulty macros
    used = 1;
    stuck_word = '{-1, -1};
    stuck_bit = '{0, 0};
    case (fault)
      "bank": begin
        macro[0] = 5;
        depth[0] = 512;
        ones[0] = '1;
        stuck_word[0] = BANK_STUCK_WORD;
        stuck_bit[0] = BANK_STUCK_BIT;
      end
      "row", "row_order": begin
        macro[0] = 8;
        depth[0] = 512;
        ones[0] = 64'hffff;
      end
      "column": begin
        macro[0] = 10;
        depth[0] = 64;
        ones[0] = '1;
        stuck_word[0] = COLUMN_STUCK_WORD;
        stuck_bit[0] = COLUMN_STUCK_BIT;
      end
      "list": begin
        macro[0] = 11;
        depth[0] = 256;
        ones[0] = 64'hffff_ffff;
        stuck_word[0] = LIST_STUCK_WORD;
        stuck_bit[0] = LIST_STUCK_BIT;
      end
      "pair": begin
        used = 2;
        macro = '{10, 5};
        depth = '{64, 512};
        ones = '{'1, '1};
        stuck_word = '{PAIR_WORD, PAIR_WORD};
        stuck_bit = '{COLUMN_STUCK_BIT, BANK_STUCK_BIT};
      end
      default: return -1;
    endcase

    for (int index = 0; index < 2; index++) begin
      previous[index] = -1;
      for (int word = 0; word < 512; word++)
        words[index][word] = '0;
    end
    log = '0;
    failing = '0;
    reads = 0;
    cycle = 0;

    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 512; step++) begin
        int address;
        address = down[element] ? 511 - step : step;

        // read, then write, each one access to every macro
        for (int write = 0; write < 2; write++) begin
          int value;
          int lowest;
          value = write ? write_value[element] : read_value[element];
          if (value < 0)
            continue;
          if (cycle >= stop_cycle)
            return reads;
          cycle++;
          lowest = -1;

          for (int index = 0; index < used; index++) begin
            int target;
            if (address >= depth[index])
              continue;
            target = address ^ flip;
            if (fault == "row_order" && previous[index] == ORDER_FROM_WORD && target == ORDER_TO_WORD)
              target = ORDER_FROM_WORD;
            previous[index] = address ^ flip;

            if (!write && words[index][target] != (value ? ones[index] : 64'h0)) begin
              failing[macro[index]] = 1'b1;
              if (lowest < 0 || macro[index] < lowest)
                lowest = macro[index];
            end

            if (write) begin
              words[index][target] = value ? ones[index] : 64'h0;
              if (target == stuck_word[index])
                words[index][target][stuck_bit[index]] = 1'b0;
              if (fault == "row" && target == ROW_WRITTEN_WORD)
                words[index][ROW_COPY_WORD] = words[index][ROW_WRITTEN_WORD];
            end
          end

          if (lowest >= 0) begin
            if (reads == 0)
              log = {1'b1, 6'h0, 9'(address), 5'h0, 3'(element), 4'h0, 4'(lowest)};
            reads++;
          end
        end
      end
    end
    return reads;
  endfunction

endpackage
