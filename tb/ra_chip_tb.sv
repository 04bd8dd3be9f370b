`timescale 1ns / 1ps

module ra_chip_tb;

  import ra_tb_model::*;

  // PINS
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;                    // falls at time 0, see MAIN
  logic fail_clk = 1'b0;
  logic [31:0] fail_data = '0;
  logic [8:0] fail_row = '0;
  logic [3:0] fail_col = '0;
  logic fail_valid = 1'b0;
  logic fail_end = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_mode = 1'b0;
  wire spi_miso;
  wire res_clk;
  wire [7:0] res_data;
  wire res_valid;
  wire bist_done;
  wire bist_fail;

  ra_chip dut (
      .core_clk  (core_clk),
      .rst_n     (rst_n),
      .fail_clk  (fail_clk),
      .fail_data (fail_data),
      .fail_row  (fail_row),
      .fail_col  (fail_col),
      .fail_valid(fail_valid),
      .fail_end  (fail_end),
      .spi_cs_n  (spi_cs_n),
      .spi_sclk  (spi_sclk),
      .spi_mosi  (spi_mosi),
      .spi_miso  (spi_miso),
      .res_clk   (res_clk),
      .res_data  (res_data),
      .res_valid (res_valid),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .bist_mode (bist_mode),
      .bist_done (bist_done),
      .bist_fail (bist_fail)
  );

  // REGISTERS
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_SPARES = 8'h08;
  localparam logic [7:0] ADDRESS_BUDGET = 8'h0C;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_DROPS = 8'h14;
  localparam logic [7:0] ADDRESS_RESULT = 8'h18;
  localparam logic [7:0] ADDRESS_SEARCH = 8'h1C;
  localparam logic [7:0] ADDRESS_LINES = 8'h20;
  localparam logic [7:0] ADDRESS_BIST = 8'h40;
  localparam logic [7:0] ADDRESS_BISTLOG = 8'h44;
  localparam logic [7:0] ADDRESS_BISTCNT = 8'h48;
  localparam logic [7:0] ADDRESS_UNLISTED = 8'h4C;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  localparam int PHASE_CLEAR = 0;
  localparam int PHASE_CAPTURE = 1;
  localparam int PHASE_MBIST = 5;

  // RUN SETTINGS
  string test_name = "";
  int seed = 1;
  int lanes_expected = 0;
  real core_period = 8.333;
  real fail_period = 20.0;
  real spi_period = 40.0;
  real launch_delay = 9.0;               // fail bus inputs valid 9 ns after the launching edge
  real mosi_delay = 10.0;                // host changes spi_mosi inside the 16 ns input budget
  real watchdog_us = 4000.0;
  int errors = 0;

  task automatic error(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns [%s]: %s", $realtime, test_name, message);
  endtask

  // CLOCKS
  task automatic run_core_clock(input real start);
    #(start);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_fail_clock(input real start);
    #(start);
    forever begin
      #(fail_period / 2.0);
      fail_clk = ~fail_clk;
    end
  endtask

  real last_core_rise = -1.0;
  real last_fail_rise = -1.0;
  int fail_edges = 0;

  always @(posedge core_clk) last_core_rise = $realtime;

  always @(posedge fail_clk) begin
    last_fail_rise = $realtime;
    fail_edges++;
  end

  // RESET BOOKKEEPING
  real last_reset_event = 0.0;
  real rst_rise_time = 0.0;

  task automatic mark_reset();
    last_reset_event = $realtime;
  endtask

  always @(negedge rst_n) mark_reset();

  // RESULT BUS MONITOR
  localparam int RECORD_SLOTS = 512;
  logic [7:0] record_bytes [RECORD_SLOTS][64];
  int record_lengths [RECORD_SLOTS];
  real record_start_times [RECORD_SLOTS];
  real record_end_times [RECORD_SLOTS];
  int records_seen = 0;
  int records_used = 0;
  logic [7:0] collecting [64];
  int collecting_length = 0;
  real collecting_start = 0.0;
  real last_res_rise = -1.0;
  real last_res_byte = -1.0;

  // A rise at time 0 is the power-up value of the divider's flop appearing
  // (the gate-level runs start every flop at 1 or at random), not an edge
  // that the divider makes, so it is not judged.
  always @(posedge res_clk) begin
    if ($realtime > 0.0 && last_core_rise != $realtime)
      error("res_clk rose away from a rising core_clk edge");
    if ($realtime > 0.0 && !rst_n)
      error("res_clk rose while rst_n is low");
    if (last_res_rise >= 0.0 && last_reset_event < last_res_rise) begin
      if ($realtime - last_res_rise > 2.0 * core_period + 0.01 ||
          $realtime - last_res_rise < 2.0 * core_period - 0.01)
        error($sformatf("res_clk period %0.3f ns, not twice the core period",
                        $realtime - last_res_rise));
    end
    last_res_rise = $realtime;
  end

  // The outputs are sampled half a res_clk period after they launch. That is the
  // value a tester sees at the next rising edge and avoids a race with the launch.
  // A fall while rst_n is low comes from the reset, not from the divider, so it
  // takes no byte. At power-up that fall is the first core_clk edge, while
  // res_valid and res_data still hold their power-up values.
  always @(negedge res_clk) begin
    if (rst_n === 1'b1 && res_valid === 1'b1) begin
      if (collecting_length == 0)
        collecting_start = $realtime;
      if (collecting_length < 64)
        collecting[collecting_length] = res_data;
      collecting_length++;
      last_res_byte = $realtime;
    end else begin
      if (res_valid !== 1'b0 && rst_n)
        error("res_valid is unknown");
      if (collecting_length > 0) begin
        int slot;
        slot = records_seen % RECORD_SLOTS;
        for (int index = 0; index < 64; index++)
          record_bytes[slot][index] = collecting[index];
        record_lengths[slot] = collecting_length;
        record_start_times[slot] = collecting_start;
        record_end_times[slot] = last_res_byte;
        records_seen++;
        collecting_length = 0;
      end
    end
  end

  // Result outputs may only move at a rising res_clk edge, except while rst_n
  // resets them. The check runs a picosecond later because res_clk and the data
  // update in the same time step.
  always @(res_valid or res_data) begin
    real change_time;
    change_time = $realtime;
    #0.001;
    if (rst_n && last_res_rise != change_time && change_time - rst_rise_time > 0.01)
      error($sformatf("res_valid or res_data changed at %0.3f ns, not at a rising res_clk edge",
                      change_time));
  end

  // SPI HOST
  bit spi_busy = 0;
  real last_bit_time = 0.0;              // rising spi_sclk edge of the last frame's last edge

  // one frame: edge_count rising edges of spi_sclk, then spi_cs_n rises cs_delay after the last one
  task automatic spi_frame(input logic [7:0] command, input logic [7:0] address,
                           input logic [31:0] data, input int edge_count, input real cs_delay,
                           input real gap, output logic [31:0] read_data);
    logic [95:0] bits;
    real half;
    half = spi_period / 2.0;
    wait (!spi_busy);
    spi_busy = 1;
    bits = {command, address, (command == COMMAND_READ) ? 32'h0 : data, 48'h0};
    if (edge_count > 48 && command != COMMAND_READ)
      bits[47:0] = {$urandom, 16'(~$urandom)};
    read_data = '0;

    spi_mosi = bits[95];
    spi_cs_n = 1'b0;
    for (int edge_index = 1; edge_index <= edge_count; edge_index++) begin
      #(half);
      if (command == COMMAND_READ && edge_index >= 25 && edge_index <= 56)
        read_data = {read_data[30:0], spi_miso};
      else if (spi_miso !== 1'b0)
        error($sformatf("spi_miso not low before rising edge %0d of a frame", edge_index));
      spi_sclk = 1'b1;
      last_bit_time = $realtime;
      if (edge_index == edge_count)
        break;
      #(mosi_delay);
      spi_mosi = bits[95 - edge_index];
      #(half - mosi_delay);
      spi_sclk = 1'b0;
    end

    if (cs_delay < half) begin
      #(cs_delay);
      spi_cs_n = 1'b1;
      #(half - cs_delay);
      spi_sclk = 1'b0;
    end else begin
      #(half);
      spi_sclk = 1'b0;
      #(cs_delay - half);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    #(gap);
    spi_busy = 0;
  endtask

  task automatic spi_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(COMMAND_WRITE, address, data, 48, 30.0, 50.0, unused);
  endtask

  task automatic spi_read(input logic [7:0] address, output logic [31:0] data);
    spi_frame(COMMAND_READ, address, 32'h0, 56, 30.0, 50.0, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                      what, address, value, expected, mask));
  endtask

  // A rise at time 0 is the power-up value of the output flop, which the
  // frame reset clears in the same time step.
  always @(posedge spi_miso)
    if ($realtime > 0.0 && spi_cs_n)
      error("spi_miso high outside a frame");


  // FAIL BUS
  typedef struct packed {
    logic valid;
    logic last;
    logic [8:0] row;
    logic [3:0] word;
    logic [31:0] data;
  } beat_t;

  beat_t beats [$];
  int words_sent = 0;
  real first_word_time = 0.0;
  real last_word_time = 0.0;
  real last_beat_time = 0.0;             // last word or end beat
  bit log_words = 0;
  real word_times [$];

  // launch one beat on the next rising fail_clk edge
  task automatic bus_beat(input beat_t beat);
    @(posedge fail_clk);
    #(launch_delay);
    if (beat.valid || beat.last) begin
      fail_valid = beat.valid;
      fail_end = beat.last;
      fail_row = beat.row;
      fail_col = beat.word;
      fail_data = beat.data;
    end else begin
      fail_valid = 1'b0;
      fail_end = 1'b0;
      fail_row = 9'($urandom);
      fail_col = 4'($urandom);
      fail_data = $urandom;
    end
    if (beat.valid || beat.last)
      last_beat_time = $realtime - launch_delay;
    if (beat.valid) begin
      if (words_sent == 0)
        first_word_time = $realtime - launch_delay;
      last_word_time = $realtime - launch_delay;
      words_sent++;
      if (log_words)
        word_times.push_back($realtime - launch_delay);
    end
  endtask

  function automatic beat_t make_beat(input bit valid, input bit last, input int row,
                                      input int word, input logic [31:0] data);
    beat_t beat;
    beat.valid = valid;
    beat.last = last;
    beat.row = 9'(row);
    beat.word = 4'(word);
    beat.data = data;
    return beat;
  endfunction

  function automatic beat_t idle_beat();
    return make_beat(0, 0, 0, 0, 32'h0);
  endfunction

  task automatic bus_idle(input int count);
    for (int index = 0; index < count; index++)
      bus_beat(idle_beat());
  endtask

  task automatic flush_beats();
    while (beats.size() > 0)
      bus_beat(beats.pop_front());
    bus_beat(idle_beat());
  endtask

  // EXPECTED STATE
  int region_number = 0;
  int spare_rows = 8;
  int spare_columns = 8;
  int budget = 4096;
  bit keep_map = 0;
  int drops_expected = 0;

  task automatic queue_word(input int row, input int word, input logic [31:0] data, input bit last);
    beats.push_back(make_beat(1, last, row, word, data));
    apply_word(row, word, data);
  endtask

  task automatic queue_end();
    beats.push_back(make_beat(0, 1, 0, 0, 32'h0));
  endtask

  task automatic set_spares(input int rows, input int columns);
    spi_write(ADDRESS_SPARES, {20'h0, 4'(columns), 4'h0, 4'(rows)});
    spare_rows = (rows > 8) ? 8 : rows;
    spare_columns = (columns > 8) ? 8 : columns;
  endtask

  task automatic set_budget(input int value);
    spi_write(ADDRESS_BUDGET, 32'(value));
    budget = value & 16'hffff;
  endtask

  task automatic set_keep(input bit value);
    spi_write(ADDRESS_CONTROL, {31'h0, value});
    keep_map = value;
  endtask

  task automatic wait_record(output int slot, input real timeout_ns, input string what);
    real start;
    start = $realtime;
    while (records_seen <= records_used && $realtime - start < timeout_ns)
      #(20.0);
    if (records_seen <= records_used) begin
      error($sformatf("%s: no result record within %0.0f ns", what, timeout_ns));
      slot = -1;
      return;
    end
    slot = records_used % RECORD_SLOTS;
    records_used++;
  endtask

  function automatic string record_text(input int slot);
    string text;
    text = "";
    for (int index = 0; index < record_lengths[slot] && index < 64; index++)
      text = {text, $sformatf(" %02h", record_bytes[slot][index])};
    return text;
  endfunction

  function automatic string model_record_text(input bit dropped);
    string text;
    text = "";
    for (int index = 0; index < record_length(); index++)
      text = {text, $sformatf(" %02h", record_byte(index, region_number, dropped))};
    return text;
  endfunction

  // compare a received record with the model's prediction for the current region
  task automatic check_model_record(input int slot, input bit dropped, input string what);
    bit same;
    if (slot < 0)
      return;
    same = (record_lengths[slot] == record_length());
    for (int index = 0; same && index < record_length(); index++)
      if (record_bytes[slot][index] !== record_byte(index, region_number, dropped))
        same = 0;
    if (!same)
      error($sformatf("%s: record%s, expected%s", what, record_text(slot),
                      model_record_text(dropped)));
  endtask

  logic [7:0] expected_record [64];
  int expected_length = 0;

  task automatic expect_model_bytes(input bit dropped);
    expected_length = record_length();
    for (int index = 0; index < expected_length; index++)
      expected_record[index] = record_byte(index, region_number, dropped);
  endtask

  // LINES against the expected record; halves beyond the line count are left open
  task automatic check_lines(input string what);
    int count;
    count = expected_length >= 3 ? expected_record[2] : 0;
    for (int pair = 0; 2 * pair < count && pair < 8; pair++) begin
      logic [31:0] expected;
      logic [31:0] mask;
      expected = '0;
      mask = 32'h0000_03ff;
      expected[9:0] = {expected_record[3 + 4 * pair][7], expected_record[3 + 4 * pair][0],
                       expected_record[4 + 4 * pair]};
      if (2 * pair + 1 < count) begin
        expected[25:16] = {expected_record[5 + 4 * pair][7], expected_record[5 + 4 * pair][0],
                           expected_record[6 + 4 * pair]};
        mask = 32'h03ff_03ff;
      end
      expect_register(ADDRESS_LINES + 8'(4 * pair), expected, mask, {what, " LINES"});
    end
  endtask

  // wait for the region's record, compare it with the model and the registers
  task automatic expect_model_region(input bit dropped, input string what);
    int slot;
    analyse(spare_rows, spare_columns, budget);
    wait_record(slot, 2.0e6, what);
    check_model_record(slot, dropped, what);
    if (slot >= 0) begin
      expect_register(ADDRESS_RESULT, result_register(), 32'hffff_ffff, {what, " RESULT"});
      expect_register(ADDRESS_SEARCH, search_register(region_number), search_register_mask(),
                      {what, " SEARCH"});
      expect_register(ADDRESS_DROPS, 32'(drops_expected), 32'h0000_ffff, {what, " DROPS"});
      expect_model_bytes(dropped);
      check_lines(what);
    end
    region_number = (region_number + 1) % 256;
    if (!keep_map)
      clear_map();
  endtask

  task automatic wait_map_ready(input real timeout_ns, input string what);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      spi_read(ADDRESS_STATUS, status);
      if (status[3]) begin
        if (status[2:0] != 3'(PHASE_CAPTURE))
          error($sformatf("%s: map_ready with phase %0d", what, status[2:0]));
        break;
      end
      if ($realtime - start > timeout_ns) begin
        error($sformatf("%s: map_ready not seen within %0.0f ns (STATUS 0x%08h)", what,
                        timeout_ns, status));
        break;
      end
    end
  endtask

  // The frame reset is the level of spi_cs_n, gated by a flop that rst_n
  // clears, so in simulation it has no edge before the first frame ends and
  // the frame logic would start that frame from its power-up state. An empty
  // frame after the first rst_n gives the edge. It has no effect on the chip.
  bit powered_up = 0;

  task automatic empty_frame();
    #(60.0);
    spi_cs_n = 1'b0;
    #(spi_period);
    spi_cs_n = 1'b1;
    #(50.0);
    if (spi_miso !== 1'b0)
      error("spi_miso not low after the first frame");
  endtask

  // chip reset with the bus idle, then wait for the first CLEAR
  task automatic chip_reset(input real low_ns);
    wait (!spi_busy);
    rst_n = 1'b0;
    fail_valid = 1'b0;
    fail_end = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    if (!powered_up)
      empty_frame();
    powered_up = 1;
    clear_map();
    region_number = 0;
    spare_rows = 8;
    spare_columns = 8;
    budget = 4096;
    keep_map = 0;
    drops_expected = 0;
    records_used = records_seen;
    wait_map_ready(20000.0, "after rst_n");
  endtask

  task automatic soft_reset();
    spi_write(ADDRESS_CONTROL, {30'h0, 1'b1, keep_map});
    mark_reset();
    region_number = 0;
    clear_map();
  endtask

  task automatic expect_no_stray_records(input string what);
    #(20.0 * core_period);
    if (records_seen != records_used)
      error($sformatf("%s: %0d result record(s) nobody asked for", what, records_seen - records_used));
    records_used = records_seen;
  endtask

  // probe region on an empty map, so any leftover fail shows in the record
  task automatic probe_region(input string what);
    queue_word(37, 3, 32'h0000_0100, 0);
    queue_word(37, 9, 32'h8000_0000, 0);
    queue_word(201, 3, 32'h0000_0100, 0);
    queue_word(402, 14, 32'h0001_0000, 0);
    queue_word(402, 1, 32'h0000_0001, 1);
    flush_beats();
  endtask

  // CASE FILES
  function automatic void split_line(input string line, ref string tokens [$]);
    string current;
    tokens.delete();
    current = "";
    for (int index = 0; index < line.len(); index++) begin
      byte character;
      character = line.getc(index);
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (current.len() > 0)
          tokens.push_back(current);
        current = "";
      end else begin
        current = {current, $sformatf("%c", character)};
      end
    end
    if (current.len() > 0)
      tokens.push_back(current);
  endfunction

  function automatic int parse_number(input string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
      return text.substr(2, text.len() - 1).atohex();
    return text.atoi();
  endfunction

  // hex with x nibbles for fields that the specification leaves open
  function automatic void parse_masked(input string text, output logic [31:0] value,
                                       output logic [31:0] mask);
    value = '0;
    mask = '0;
    for (int index = 0; index < text.len(); index++) begin
      byte character;
      string digit;
      character = text.getc(index);
      value = value << 4;
      mask = mask << 4;
      if (character != "x" && character != "X") begin
        digit = $sformatf("%c", character);
        value[3:0] = 4'(digit.atohex());
        mask[3:0] = 4'hf;
      end
    end
  endfunction

  // longest analysis of a region, for the search-phase power window
  real heaviest_span = 0.0;
  real heaviest_end = 0.0;
  real heaviest_record = 0.0;
  string heaviest_where = "";

  task automatic run_case_file(input string path);
    int file;
    int line_number;
    string line;
    string tokens [$];
    string where;
    bit region_open;
    bit after_end;
    int gap_words;
    real last_gap_word_time;
    real region_last_beat;
    int model_mismatches;

    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot open case file %s", path));
      return;
    end
    $display("case file %s", path);
    chip_reset(100.0);
    line_number = 0;
    after_end = 0;
    gap_words = 0;
    model_mismatches = 0;

    while ($fgets(line, file) > 0) begin
      line_number++;
      split_line(line, tokens);
      if (tokens.size() == 0 || tokens[0].getc(0) == "#")
        continue;
      where = $sformatf("%s:%0d", path, line_number);

      case (tokens[0])
        "spares": begin
          flush_beats();
          set_spares(parse_number(tokens[1]), parse_number(tokens[2]));
        end
        "budget": begin
          flush_beats();
          set_budget(parse_number(tokens[1]));
        end
        "keep": begin
          flush_beats();
          set_keep(1'(parse_number(tokens[1])));
        end
        "word", "last": begin
          int row;
          int word;
          logic [31:0] data;
          row = tokens[1].atoi();
          word = tokens[2].atoi();
          data = tokens[3].atohex();
          beats.push_back(make_beat(1, tokens[0] == "last", row, word, data));
          if (after_end)
            gap_words++;
          else
            apply_word(row, word, data);
          if (tokens[0] == "last")
            after_end = 1;
        end
        "end": begin
          beats.push_back(make_beat(0, 1, 0, 0, 32'h0));
          after_end = 1;
        end
        "idle": begin
          for (int index = 0; index < tokens[1].atoi(); index++)
            beats.push_back(idle_beat());
        end
        "record": begin
          int slot;
          bit same;
          bit dropped;
          logic [7:0] expected [64];
          int length;
          flush_beats();
          last_gap_word_time = last_word_time;
          region_last_beat = last_beat_time;
          length = tokens.size() - 1;
          for (int index = 0; index < length && index < 64; index++)
            expected[index] = 8'(tokens[index + 1].atohex());
          expected_record = expected;
          expected_length = length;
          wait_record(slot, 2.0e6, where);
          if (slot >= 0) begin
            same = (record_lengths[slot] == length);
            for (int index = 0; same && index < length; index++)
              if (record_bytes[slot][index] !== expected[index])
                same = 0;
            if (!same) begin
              string text;
              text = "";
              for (int index = 0; index < length; index++)
                text = {text, $sformatf(" %02h", expected[index])};
              error($sformatf("%s: record%s, expected%s", where, record_text(slot), text));
            end
            if (gap_words > 0 && record_start_times[slot] < last_gap_word_time + 10.0 * fail_period)
              error($sformatf("%s: words after the region end were still being sent when the record began",
                              where));
          end

          // cross-check of the case against the bench model
          dropped = (length > 1) ? expected[1][3] : 1'b0;
          analyse(spare_rows, spare_columns, budget);
          same = (length == record_length());
          for (int index = 0; same && index < length; index++)
            if (expected[index] !== record_byte(index, region_number, dropped))
              same = 0;
          if (!same) begin
            model_mismatches++;
            $display("NOTE %s: bench model predicts%s", where, model_record_text(dropped));
          end

          // from the region's last beat, its end beat if it has no word
          if (slot >= 0 && record_start_times[slot] - region_last_beat > heaviest_span) begin
            heaviest_span = record_start_times[slot] - region_last_beat;
            heaviest_end = region_last_beat;
            heaviest_record = record_start_times[slot];
            heaviest_where = where;
          end

          drops_expected += gap_words;
          gap_words = 0;
          after_end = 0;
          expect_register(ADDRESS_DROPS, 32'(drops_expected), 32'h0000_ffff, {where, " DROPS"});
          region_number = (region_number + 1) % 256;
          if (!keep_map)
            clear_map();
        end
        "regs": begin
          logic [31:0] value;
          logic [31:0] mask;
          parse_masked(tokens[1], value, mask);
          expect_register(ADDRESS_RESULT, value, mask, {where, " RESULT"});
          parse_masked(tokens[2], value, mask);
          expect_register(ADDRESS_SEARCH, value, mask, {where, " SEARCH"});
          check_lines(where);
        end
        default: error($sformatf("%s: unknown keyword %s", where, tokens[0]));
      endcase
    end
    flush_beats();
    $fclose(file);
    expect_no_stray_records(path);
    if (model_mismatches > 0)
      $display("NOTE %s: %0d record(s) differ from the bench model", path, model_mismatches);
  endtask

  task automatic run_case_list(input string default_list);
    string list;
    string name;
    if (!$value$plusargs("cases=%s", list))
      list = default_list;
    if (list.len() == 0)
      error("no case files given");
    name = "";
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list.getc(index) == ",") begin
        if (name.len() > 0)
          run_case_file(name);
        name = "";
      end else begin
        name = {name, $sformatf("%c", list.getc(index))};
      end
    end
  endtask

  // CAPTURE RATE
  real burst_time = 0.0;
  int burst_words = 0;
  int taken_words = 0;
  bit taken_checked = 0;

  task automatic timed_burst();
    real start;
    int words_before;
    start = -1.0;
    words_before = words_sent;
    while (beats.size() > 0) begin
      beat_t beat;
      beat = beats.pop_front();
      bus_beat(beat);
      if (beat.valid && start < 0.0)
        start = last_word_time;
    end
    bus_beat(idle_beat());
    burst_words += words_sent - words_before;
    burst_time += last_word_time - start + fail_period;
  endtask

  // The lead-in runs at the full bus rate on one forced row. It fills the
  // FIFO before the timed words arrive if the core takes fewer words than the
  // bus carries, so the timed words see the sustained rate and not the FIFO's
  // slack. Its own words do not count.
  localparam int LEAD_IN_WORDS = 2048;
  localparam int LEAD_IN_ROW = 511;
  localparam int COUNTED_BIT = 29;       // columns 64 * block + 61, clear on the lead-in row

  // Every timed word sets one cell of the fail list: rows 0 to 6 with eight
  // cells each and eight columns with eight cells each. That is 120 entries,
  // the bound R'C + C'R with the lead-in row forced, so a lost word shortens
  // the list that RESULT reports.
  task automatic counted_region();
    int cells [$];
    int errors_before;
    logic [31:0] result;
    logic [31:0] drops;

    // lead-in
    for (int index = 0; index < LEAD_IN_WORDS; index++) begin
      int word;
      word = index % 16;
      queue_word(LEAD_IN_ROW, word, $urandom & ~(32'(word % 2) << COUNTED_BIT), 0);
    end
    while (beats.size() > 0)
      bus_beat(beats.pop_front());

    // timed words in random order
    for (int row = 0; row < 7; row++)
      for (int block = 0; block < 8; block++)
        cells.push_back(512 * row + 64 * block + 9 * row + 2);
    for (int block = 0; block < 8; block++)
      for (int index = 0; index < 8; index++)
        cells.push_back(512 * (7 + 8 * block + index) + 64 * block + 32 + COUNTED_BIT);
    for (int index = cells.size() - 1; index > 0; index--) begin
      int other;
      int held;
      other = $urandom_range(0, index);
      held = cells[index];
      cells[index] = cells[other];
      cells[other] = held;
    end
    foreach (cells[index])
      queue_word(cells[index] / 512, (cells[index] % 512) / 32, 32'h1 << (cells[index] % 32),
                 index == cells.size() - 1);
    analyse(spare_rows, spare_columns, budget);
    if (result_outcome != 0 || result_list_length != cells.size())
      error($sformatf("counted region: the model gives outcome %0d and %0d entries for %0d words",
                      result_outcome, result_list_length, cells.size()));

    burst_time = 0.0;
    burst_words = 0;
    timed_burst();
    errors_before = errors;
    expect_model_region(0, "counted region");
    spi_read(ADDRESS_RESULT, result);
    spi_read(ADDRESS_DROPS, drops);
    taken_words = result[24:16];
    taken_checked = errors == errors_before && drops[15:0] == 0;
  endtask

  // figure from the words that reached the map, printed only when none was lost
  task automatic print_rate();
    if (taken_checked && taken_words == burst_words && burst_time > 0.0)
      $display("FIGURE capture_words_per_us %0.2f", taken_words / (burst_time / 1000.0));
    else
      error($sformatf("no capture rate: %0d of %0d timed words reached the map", taken_words,
                      burst_words));
  endtask

  // WORKLOAD
  task automatic test_workload();
    int defect_rows [4];
    int defect_columns [3];
    int isolated [8][2];

    chip_reset(100.0);
    for (int index = 0; index < 4; index++)
      defect_rows[index] = 16 + 117 * index + $urandom_range(0, 40);
    for (int index = 0; index < 3; index++)
      defect_columns[index] = 40 + 150 * index + $urandom_range(0, 60);
    for (int index = 0; index < 8; index++) begin
      isolated[index][0] = 480 + 3 * index;
      isolated[index][1] = 505 - 61 * index;
    end

    // first pass, kept for a retest
    set_keep(1);
    words_sent = 0;
    for (int index = 0; index < 3072; index++) begin
      int kind;
      kind = $urandom_range(0, 99);
      if (kind < 55) begin
        queue_word(defect_rows[$urandom_range(0, 3)], $urandom_range(0, 15),
                   $urandom & $urandom & $urandom, 0);
      end else if (kind < 95) begin
        int column;
        column = defect_columns[$urandom_range(0, 2)];
        queue_word($urandom_range(0, 470), column / 32, 32'h1 << (column % 32), 0);
      end else begin
        int pick;
        pick = $urandom_range(0, 3);
        queue_word(isolated[pick][0], isolated[pick][1] / 32, 32'h1 << (isolated[pick][1] % 32), 0);
      end
    end
    queue_word(defect_rows[0], 0, 32'h1, 1);
    flush_beats();
    expect_model_region(0, "workload first pass");

    // retest adds to the same map
    set_keep(0);
    for (int index = 0; index < 1023; index++) begin
      int kind;
      kind = $urandom_range(0, 99);
      if (kind < 50) begin
        queue_word(defect_rows[$urandom_range(0, 3)], $urandom_range(0, 15), $urandom & $urandom, 0);
      end else if (kind < 97) begin
        int column;
        column = defect_columns[$urandom_range(0, 2)];
        queue_word($urandom_range(0, 470), column / 32, 32'h1 << (column % 32), 0);
      end else begin
        int pick;
        pick = $urandom_range(4, 7);
        queue_word(isolated[pick][0], isolated[pick][1] / 32, 32'h1 << (isolated[pick][1] % 32), 0);
      end
    end
    queue_word(defect_rows[1], 15, 32'h8000_0000, 1);
    flush_beats();
    expect_model_region(0, "workload retest");

    // capture rate on an empty map
    counted_region();
    print_rate();

    // a region straight after a cleared one starts empty
    probe_region("workload probe");
    expect_model_region(0, "workload probe");
    expect_no_stray_records("workload");
  endtask

  // POWER VIRUS
  task automatic test_virus();
    chip_reset(100.0);
    for (int region = 0; region < 12; region++) begin
      for (int index = 0; index < 24; index++) begin
        int bank;
        bank = (index + region) % 8;
        queue_word($urandom_range(0, 511), 2 * bank + (index / 8) % 2, 32'hffff_ffff, index == 23);
      end
      flush_beats();
      expect_model_region(0, $sformatf("virus region %0d", region));
    end

    // power window: first fail word to the last record, which follows the last CLEAR
    $display("FIGURE virus_start_ns %0.3f", first_word_time);
    $display("FIGURE virus_end_ns %0.3f", record_start_times[(records_used - 1) % RECORD_SLOTS]);
    expect_no_stray_records("virus");
  endtask

  // SPI PORT
  function automatic logic [31:0] spares_value(input logic [31:0] written);
    logic [3:0] rows;
    logic [3:0] columns;
    rows = (written[3:0] > 8) ? 4'd8 : written[3:0];
    columns = (written[11:8] > 8) ? 4'd8 : written[11:8];
    return {20'h0, columns, 4'h0, rows};
  endfunction

  task automatic check_id(input string what);
    logic [31:0] value;
    spi_read(ADDRESS_ID, value);
    if (value[31:4] != 28'h5241_000)
      error($sformatf("%s: ID 0x%08h", what, value));
    if (lanes_expected != 0 && value[3:0] != 4'(lanes_expected))
      error($sformatf("%s: ID gives %0d lanes, expected %0d", what, value[3:0], lanes_expected));
    if (lanes_expected == 0 && (value[3:0] < 4 || value[3:0] > 8))
      error($sformatf("%s: ID gives %0d lanes", what, value[3:0]));
  endtask

  task automatic check_reset_values(input string what);
    check_id(what);
    expect_register(ADDRESS_CONTROL, 32'h0, 32'hffff_ffff, {what, " CONTROL"});
    expect_register(ADDRESS_SPARES, 32'h0808, 32'hffff_ffff, {what, " SPARES"});
    expect_register(ADDRESS_BUDGET, 32'h1000, 32'hffff_ffff, {what, " BUDGET"});
    expect_register(ADDRESS_RESULT, 32'h0, 32'hffff_ffff, {what, " RESULT"});
    expect_register(ADDRESS_SEARCH, 32'h0, 32'hffff_ffff, {what, " SEARCH"});
    expect_register(ADDRESS_BIST, 32'h0, 32'hffff_ffff, {what, " BIST"});
    expect_register(ADDRESS_BISTLOG, 32'h0, 32'hffff_ffff, {what, " BISTLOG"});
    expect_register(ADDRESS_BISTCNT, 32'h0, 32'hffff_ffff, {what, " BISTCNT"});
    expect_register(ADDRESS_UNLISTED, 32'h0, 32'hffff_ffff, {what, " unlisted 0x4C"});
    for (int index = 0; index < 8; index++)
      expect_register(ADDRESS_LINES + 8'(4 * index), 32'h0, 32'hffff_ffff, {what, " LINES"});
  endtask

  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] unused;

    chip_reset(100.0);
    check_reset_values("after power-up");
    expect_register(ADDRESS_STATUS, 32'h09, 32'hffff_ffff, "idle STATUS");
    expect_register(ADDRESS_DROPS, 32'h0, 32'hffff_ffff, "idle DROPS");
    expect_register(ADDRESS_BISTLOG, 32'h0, 32'hffff_ffff, "idle BISTLOG");
    expect_register(8'hFC, 32'h0, 32'hffff_ffff, "unlisted 0xFC");

    // back to back at 25 MHz with the minimum gap
    for (int index = 0; index < 24; index++) begin
      logic [31:0] data;
      data = $urandom;
      case (index % 3)
        0: begin
          spi_write(ADDRESS_SPARES, data);
          expect_register(ADDRESS_SPARES, spares_value(data), 32'hffff_ffff, "SPARES write and read");
        end
        1: begin
          spi_write(ADDRESS_BUDGET, data);
          expect_register(ADDRESS_BUDGET, {16'h0, data[15:0]}, 32'hffff_ffff, "BUDGET write and read");
        end
        default: begin
          data[1] = 1'b0;
          spi_write(ADDRESS_CONTROL, data);
          expect_register(ADDRESS_CONTROL, {31'h0, data[0]}, 32'hffff_ffff, "CONTROL write and read");
          check_id("between writes");
        end
      endcase
    end

    // writes that must not land
    spi_write(ADDRESS_SPARES, 32'h0000_0305);
    spi_write(ADDRESS_BUDGET, 32'h0000_0077);
    spi_write(ADDRESS_CONTROL, 32'h0);
    spi_write(ADDRESS_ID, 32'hffff_ffff);
    spi_write(ADDRESS_STATUS, 32'hffff_ffff);
    spi_write(ADDRESS_RESULT, 32'hffff_ffff);
    spi_write(ADDRESS_SEARCH, 32'hffff_ffff);
    spi_write(ADDRESS_LINES, 32'hffff_ffff);
    spi_write(ADDRESS_BIST, 32'hffff_ffff);
    spi_write(ADDRESS_BISTLOG, 32'hffff_ffff);
    spi_write(ADDRESS_BISTCNT, 32'hffff_ffff);
    spi_write(ADDRESS_UNLISTED, 32'hffff_ffff);
    spi_frame(8'h01, ADDRESS_SPARES, 32'h0000_0101, 48, 30.0, 50.0, unused);
    spi_frame(8'h82, ADDRESS_SPARES, 32'h0000_0202, 48, 30.0, 50.0, unused);
    spi_frame(8'h0B, ADDRESS_SPARES, 32'h0000_0404, 56, 30.0, 50.0, unused);
    for (int edge_count = 1; edge_count < 48; edge_count += 5)
      spi_frame(COMMAND_WRITE, ADDRESS_SPARES, 32'h0000_0606, edge_count, 30.0, 50.0, unused);
    spi_frame(COMMAND_WRITE, ADDRESS_SPARES, 32'h0000_0606, 47, 39.0, 50.0, unused);
    check_id("after ignored writes");
    expect_register(ADDRESS_SPARES, 32'h0305, 32'hffff_ffff, "SPARES after ignored frames");
    expect_register(ADDRESS_STATUS, 32'h09, 32'hffff_ffff, "STATUS after writes to read-only registers");
    expect_register(ADDRESS_RESULT, 32'h0, 32'hffff_ffff, "RESULT after a write");
    expect_register(ADDRESS_BIST, 32'h0, 32'hffff_ffff, "BIST after a write");
    expect_register(ADDRESS_BISTLOG, 32'h0, 32'hffff_ffff, "BISTLOG after a write");
    expect_register(ADDRESS_BISTCNT, 32'h0, 32'hffff_ffff, "BISTCNT after a write");
    expect_register(ADDRESS_UNLISTED, 32'h0, 32'hffff_ffff, "unlisted after a write");

    // bits after the last data bit
    spi_frame(COMMAND_WRITE, ADDRESS_BUDGET, 32'h0000_1234, 64, 30.0, 50.0, unused);
    expect_register(ADDRESS_BUDGET, 32'h1234, 32'hffff_ffff, "write with trailing bits");
    spi_frame(COMMAND_READ, ADDRESS_BUDGET, 32'h0, 70, 30.0, 50.0, value);
    if (value != 32'h1234)
      error($sformatf("long read returned 0x%08h", value));
    spi_frame(COMMAND_READ, ADDRESS_BUDGET, 32'h0, 40, 30.0, 50.0, value);

    // spi_cs_n rising right after the last bit, then a second write to the same register
    for (int index = 0; index < 6; index++) begin
      real delays [6] = '{0.5, 1.0, 3.0, 10.0, 19.5, 25.0};
      spi_frame(COMMAND_WRITE, ADDRESS_BUDGET, 32'h0000_0a00 + index, 48, delays[index], 50.0, unused);
      expect_register(ADDRESS_BUDGET, 32'h0a00 + index, 32'hffff_ffff, "write ended right after its last bit");
      spi_frame(COMMAND_WRITE, ADDRESS_SPARES, 32'h0000_0101, 48, delays[index], 50.0, unused);
      spi_write(ADDRESS_SPARES, 32'h0000_0202);
      expect_register(ADDRESS_SPARES, 32'h0202, 32'hffff_ffff, "two writes in frame order");
    end

    // soft reset reads back as zero, keep_map in the same write is applied
    spi_write(ADDRESS_CONTROL, 32'h3);
    mark_reset();
    expect_register(ADDRESS_CONTROL, 32'h1, 32'hffff_ffff, "CONTROL after soft reset with keep_map");
    wait_map_ready(20000.0, "after soft reset");
    keep_map = 1;
    set_keep(0);

    // first frame after rst_n, spi_cs_n falling 60 ns or more after the rise
    for (int index = 0; index < 4; index++) begin
      real delays [4] = '{60.0, 61.0, 67.0, 79.0};
      rst_n = 1'b0;
      #(100.0);
      rst_n = 1'b1;
      rst_rise_time = $realtime;
      #(delays[index]);
      spi_write(ADDRESS_SPARES, 32'h0000_0300 + index);
      expect_register(ADDRESS_SPARES, 32'h0300 + index, 32'hffff_ffff, "first frame after rst_n");
    end
    wait_map_ready(20000.0, "after rst_n");

    // a frame that starts during rst_n low is ignored
    for (int index = 0; index < 5; index++) begin
      real offsets [5] = '{-50.0, -5.0, 5.0, 30.0, 700.0};
      fork
        begin
          rst_n = 1'b0;
          #(100.0);
          spi_frame(COMMAND_WRITE, ADDRESS_SPARES, 32'h0000_0404, 48, 30.0, 50.0, unused);
        end
        begin
          #(100.0 + 0.5 + offsets[index] + 50.0);
          rst_n = 1'b1;
          rst_rise_time = $realtime;
        end
      join
      expect_register(ADDRESS_SPARES, 32'h0808, 32'hffff_ffff, "frame started during rst_n low");
    end
    wait_map_ready(20000.0, "after rst_n");
    fork
      begin
        rst_n = 1'b0;
        #(100.0);
        spi_frame(COMMAND_READ, ADDRESS_ID, 32'h0, 56, 30.0, 50.0, value);
        if (value != 32'h0)
          error($sformatf("read started during rst_n low returned 0x%08h", value));
      end
      begin
        #(180.0);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
      end
    join
    wait_map_ready(20000.0, "after rst_n");
    expect_no_stray_records("spi");
  endtask

  // SOFT RESET AT EVERY FILL LEVEL
  bit stream_on = 0;

  task automatic stream_words(input int gap_every);
    int count;
    count = 0;
    while (stream_on) begin
      count++;
      if (gap_every > 0 && count % gap_every == 0)
        bus_beat(idle_beat());
      else
        bus_beat(make_beat(1, 0, $urandom_range(0, 511), $urandom_range(0, 15), $urandom));
    end
    bus_beat(idle_beat());
  endtask

  // Word i sets one cell in row i and a column of its own, so any 512
  // consecutive words add one new cell each.
  int tagged_sent = 0;

  function automatic beat_t tagged_word(input int index);
    int column;
    column = (37 * index + 5) % 512;
    return make_beat(1, 0, index % 512, column / 32, 32'h1 << (column % 32));
  endfunction

  task automatic stream_tagged(input int gap_every);
    int count;
    count = 0;
    tagged_sent = 0;
    while (stream_on) begin
      count++;
      if (gap_every > 0 && count % gap_every == 0) begin
        bus_beat(idle_beat());
      end else begin
        bus_beat(tagged_word(tagged_sent));
        tagged_sent++;
      end
    end
    bus_beat(idle_beat());
  endtask

  task automatic test_softreset();
    chip_reset(100.0);

    // Soft resets stepped across the analysis of a region, with words on the
    // bus from its end beat until well after the CLEAR. The core is outside
    // CAPTURE until the CLEAR ends, so every word is either dropped or in the
    // next region's map, and DROPS plus that region's list length must equal
    // the words sent. Budget 1 keeps the search of that region short.
    set_budget(1);
    for (int step = 0; step < 18; step++) begin
      int slot;
      int interrupted;
      int in_map;
      logic [31:0] drops;

      for (int index = 0; index < 12; index++)
        queue_word(50 + index, index, 32'h0000_0f0f << (index % 4), index == 11);
      analyse(spare_rows, spare_columns, budget);
      interrupted = region_number;
      flush_beats();

      stream_on = 1;
      fork
        stream_tagged(step % 3 == 0 ? 0 : 2 + step % 4);
        begin
          #(300.0 + 450.0 * step + $urandom_range(0, 40));
          soft_reset();
          while ($realtime < last_bit_time + 560.0 * core_period + 60.0 * fail_period)
            #(fail_period);
          stream_on = 0;
        end
      join

      // the interrupted region's record is cut short or never sent
      if (records_seen > records_used) begin
        slot = records_used % RECORD_SLOTS;
        records_used = records_seen;
        for (int index = 0; index < record_lengths[slot]; index++)
          if (index >= record_length() || record_bytes[slot][index] !== record_byte(index, interrupted, 0))
            error($sformatf("soft reset step %0d: record%s is not a prefix of the expected one", step,
                            record_text(slot)));
      end

      // the words after the drops form the next region
      beats.push_back(make_beat(0, 1, 0, 0, 32'h0));
      flush_beats();
      spi_read(ADDRESS_DROPS, drops);
      in_map = tagged_sent - int'(drops[15:0]);
      if (in_map < 1 || in_map > 128)
        error($sformatf("soft reset step %0d: %0d words sent, DROPS %0d", step, tagged_sent, drops));
      clear_map();
      for (int index = tagged_sent - in_map; index < tagged_sent; index++) begin
        beat_t beat;
        beat = tagged_word(index);
        apply_word(beat.row, beat.word, beat.data);
      end
      drops_expected = drops[15:0];
      expect_model_region(1, $sformatf("region after soft reset step %0d (%0d of %0d words dropped)", step,
                                       drops, tagged_sent));
      spi_write(ADDRESS_DROPS, 32'h0);
      drops_expected = 0;
    end
    set_budget(4096);

    // soft reset across the region flow, with a kept map that the CLEAR must remove
    for (int step = 0; step < 12; step++) begin
      int slot;
      int interrupted;
      set_keep(1);
      for (int index = 0; index < 12; index++)
        queue_word(50 + index, index, 32'h0000_0f0f << (index % 4), index == 11);
      analyse(spare_rows, spare_columns, budget);
      interrupted = region_number;
      flush_beats();
      #(step * 750.0 + $urandom_range(0, 40));
      soft_reset();
      wait_map_ready(20000.0, $sformatf("soft reset %0d during the region flow", step));
      // a record may be complete or cut short, but never anything else
      if (records_seen > records_used) begin
        slot = records_used % RECORD_SLOTS;
        records_used = records_seen;
        for (int index = 0; index < record_lengths[slot]; index++)
          if (index >= record_length() ||
              record_bytes[slot][index] !== record_byte(index, interrupted, 0))
            error($sformatf("soft reset %0d: record%s is not a prefix of the expected one", step,
                            record_text(slot)));
      end
      region_number = 0;
      clear_map();
      probe_region($sformatf("soft reset %0d in the flow", step));
      expect_model_region(0, $sformatf("probe after soft reset %0d in the flow", step));
    end
    set_keep(0);

    soft_reset_at_record_end();
    soft_reset_in_long_record();
    expect_no_stray_records("softreset");
  endtask

  // SOFT RESET AGAINST A RECORD
  // The tester samples the result bus at the rising res_clk edge. The bench
  // takes the values held at the falling core_clk edge before it, which are
  // the same values without a race against the launch at the rising edge.
  logic [7:0] held_data = 8'h00;
  logic held_valid = 1'b0;
  logic [7:0] sampled_bytes [64];
  int sampled_length = 0;                // bytes of the record now on the bus
  int sampled_starts = 0;
  int sampled_ends = 0;
  int finished_length = 0;               // bytes of the last record that ended
  real sampled_start_time = 0.0;         // rising res_clk edge that sampled byte 0

  always @(negedge core_clk) begin
    held_data = res_data;
    held_valid = res_valid;
  end

  always @(posedge res_clk) begin
    if ($realtime > 0.0 && rst_n === 1'b1 && held_valid === 1'b1) begin
      if (sampled_length == 0) begin
        sampled_starts++;
        sampled_start_time = $realtime;
      end
      if (sampled_length < 64)
        sampled_bytes[sampled_length] = held_data;
      sampled_length++;
    end else if (sampled_length > 0) begin
      finished_length = sampled_length;
      sampled_length = 0;
      sampled_ends++;
    end
  end

  // registers of the last record taken whole
  typedef struct packed {
    logic [31:0] result;
    logic [31:0] search;
    logic [31:0] lines;
    logic [31:0] lines_mask;
  } reported_t;

  reported_t last_reported;

  function automatic reported_t model_reported(input int region);
    reported_t value;
    value.result = result_register();
    value.search = search_register(region);
    value.lines = '0;
    value.lines_mask = '0;
    if (result_line_count > 0) begin
      value.lines[9:0] = 10'(result_lines[0]);
      value.lines_mask[9:0] = 10'h3ff;
    end
    if (result_line_count > 1) begin
      value.lines[25:16] = 10'(result_lines[1]);
      value.lines_mask[25:16] = 10'h3ff;
    end
    return value;
  endfunction

  // CONTROL = 0x2, last data bit offset_ns after the sample of the next record's first byte
  // The end beat's crossing of the fail FIFO moves the record by a core cycle
  // or so, so the frame starts at once and holds spi_sclk low before its last
  // rising edge until the record has begun.
  task automatic soft_reset_into_record(input real offset_ns, input string what);
    logic [47:0] bits;
    int starts;
    real half;
    real start;
    half = spi_period / 2.0;
    bits = {COMMAND_WRITE, ADDRESS_CONTROL, 32'h0000_0002};
    starts = sampled_starts;
    wait (!spi_busy);
    spi_busy = 1;

    spi_mosi = bits[47];
    spi_cs_n = 1'b0;
    for (int edge_index = 1; edge_index < 48; edge_index++) begin
      #(half);
      spi_sclk = 1'b1;
      #(mosi_delay);
      spi_mosi = bits[47 - edge_index];
      #(half - mosi_delay);
      spi_sclk = 1'b0;
    end

    start = $realtime;
    while (sampled_starts == starts && $realtime - start < 50000.0)
      #(core_period);
    if (sampled_starts == starts)
      error($sformatf("%s: no record within 50 us for the soft reset", what));
    else if (sampled_start_time + offset_ns < $realtime + half)
      error($sformatf("%s: the record began before the frame could place its last bit", what));
    else
      #(sampled_start_time + offset_ns - $realtime);

    spi_sclk = 1'b1;
    last_bit_time = $realtime;
    #(half);
    spi_sclk = 1'b0;
    #(30.0 - half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(50.0);
    spi_busy = 0;
    mark_reset();
  endtask

  // the next record in the tester's view, from its first byte to res_valid low
  task automatic wait_sampled_record(input int ends_before, output int length, input string what);
    real start;
    start = $realtime;
    while (sampled_ends == ends_before && $realtime - start < 2.0e5)
      #(20.0);
    length = 0;
    if (sampled_ends == ends_before)
      error($sformatf("%s: no record ended within 200 us", what));
    else if (sampled_ends != ends_before + 1)
      error($sformatf("%s: %0d records where one was expected", what, sampled_ends - ends_before));
    else
      length = finished_length;
  endtask

  // the sampled record against the model's one for region_number
  task automatic judge_sampled(input int length, output bit whole, input string what);
    string text;
    bit same;
    same = length <= record_length();
    for (int index = 0; same && index < length; index++)
      if (sampled_bytes[index] !== record_byte(index, region_number, 0))
        same = 0;
    if (!same) begin
      text = "";
      for (int index = 0; index < length && index < 64; index++)
        text = {text, $sformatf(" %02h", sampled_bytes[index])};
      error($sformatf("%s: tester sampled%s, not a prefix of%s", what, text, model_record_text(0)));
    end
    whole = length == record_length();
  endtask

  // registers after a soft reset, and map_ready with result_valid low
  task automatic expect_after_soft_reset(input bit search_and_lines, input string what);
    logic [31:0] status;
    real start;
    expect_register(ADDRESS_RESULT, last_reported.result, 32'hffff_ffff, {what, " RESULT"});
    if (search_and_lines) begin
      expect_register(ADDRESS_SEARCH, last_reported.search, 32'hffff_ffff, {what, " SEARCH"});
      expect_register(ADDRESS_LINES, last_reported.lines, last_reported.lines_mask, {what, " LINES0"});
    end
    start = $realtime;
    forever begin
      spi_read(ADDRESS_STATUS, status);
      if (status[7])
        error($sformatf("%s: STATUS 0x%02h, result_valid set after the soft reset", what, status[7:0]));
      if (status[3] || $realtime - start > 20000.0)
        break;
    end
    if (!status[3])
      error($sformatf("%s: map_ready not seen within 20 us", what));
    records_used = records_seen;
  endtask

  // Region 0 holds one cell, region 1 three single-cell words. The soft
  // reset's last bit steps by quarter core cycles from the sample of region
  // 1's fourth byte to that of its eighth, so the reset acts before, at and
  // after the sample of its last byte.
  task automatic soft_reset_at_record_end();
    int whole_count;
    int cut_count;
    whole_count = 0;
    cut_count = 0;
    set_spares(8, 8);
    soft_reset();
    wait_map_ready(20000.0, "soft reset before the record end sweep");
    records_used = records_seen;

    for (int step = 0; step < 32; step++) begin
      string what;
      int ends;
      int length;
      bit whole;
      what = $sformatf("soft reset at the record end, step %0d", step);

      ends = sampled_ends;
      queue_word(1, 0, 32'h0000_0002, 0);
      queue_end();
      analyse(spare_rows, spare_columns, budget);
      flush_beats();
      wait_sampled_record(ends, length, {what, " region 0"});
      judge_sampled(length, whole, {what, " region 0"});
      if (!whole)
        error($sformatf("%s: region 0 record cut", what));
      last_reported = model_reported(region_number);
      region_number++;
      clear_map();

      ends = sampled_ends;
      queue_word(10, 0, 32'h0010_0000, 0);
      queue_word(30, 1, 32'h0000_0100, 0);
      queue_word(50, 1, 32'h1000_0000, 0);
      queue_end();
      analyse(spare_rows, spare_columns, budget);
      flush_beats();
      soft_reset_into_record((6.0 + 0.25 * step + 0.125) * core_period, what);
      wait_sampled_record(ends, length, what);
      judge_sampled(length, whole, what);
      if (whole) begin
        last_reported = model_reported(region_number);
        whole_count++;
      end else begin
        cut_count++;
      end
      region_number = 0;
      clear_map();
      expect_after_soft_reset(1, what);
    end
    $display("NOTE record end sweep: %0d records whole, %0d cut", whole_count, cut_count);
    if (whole_count == 0 || cut_count == 0)
      error("record end sweep: whole and cut records both expected");
  endtask

  // Eight forced rows give a record of 19 bytes. The soft reset's last bit
  // steps by quarter core cycles over eight core cycles from the sixth byte,
  // so every record is cut, at both phases of res_clk.
  task automatic soft_reset_in_long_record();
    for (int step = 0; step < 32; step++) begin
      string what;
      int ends;
      int length;
      bit whole;
      what = $sformatf("soft reset in a long record, step %0d", step);
      ends = sampled_ends;
      for (int row = 40; row < 96; row += 7)
        for (int column = 3; column < 450; column += 50)
          queue_word(row, column / 32, 32'h1 << (column % 32), 0);
      queue_end();
      analyse(spare_rows, spare_columns, budget);
      flush_beats();
      soft_reset_into_record((8.0 + 0.25 * step + 0.125) * core_period, what);
      wait_sampled_record(ends, length, what);
      judge_sampled(length, whole, what);
      if (whole)
        error($sformatf("%s: the record came out whole", what));
      clear_map();
      expect_after_soft_reset(0, what);
    end
    probe_region("after the long record sweep");
    expect_model_region(0, "probe after the long record sweep");
  endtask

  // DROPS
  // Beats already queued belong to the next region and are not in the model yet.
  // They go out as soon as the record ends, before any register is read.
  task automatic expect_region_send_next(input bit dropped, input string what);
    int slot;
    beat_t next [$];
    analyse(spare_rows, spare_columns, budget);
    next = beats;
    beats.delete();
    wait_record(slot, 2.0e6, what);
    foreach (next[index])
      beats.push_back(next[index]);
    flush_beats();
    check_model_record(slot, dropped, what);
    region_number = (region_number + 1) % 256;
    if (!keep_map)
      clear_map();
    foreach (next[index])
      if (next[index].valid)
        apply_word(next[index].row, next[index].word, next[index].data);
    expect_register(ADDRESS_DROPS, 32'(drops_expected), 32'hffff_ffff, {what, " DROPS"});
  endtask

  task automatic check_gap_words_early(input string what);
    if (records_seen > records_used &&
        record_start_times[records_used % RECORD_SLOTS] < last_word_time + 10.0 * fail_period)
      error($sformatf("%s: the record began while words behind the region end were still sent", what));
  endtask

  task automatic test_drops();
    chip_reset(100.0);

    // words behind the region end are dropped
    for (int index = 0; index < 30; index++)
      queue_word(10 + index, index % 16, 32'h1 << index, index == 29);
    for (int index = 0; index < 40; index++)
      beats.push_back(make_beat(1, 0, 300, 5, 32'hffff_ffff));
    flush_beats();
    check_gap_words_early("words during analysis");
    drops_expected = 40;

    // the next region goes out straight after the record
    for (int index = 0; index < 60; index++)
      beats.push_back(make_beat(1, index == 59, 100 + index, 15 - index % 16,
                                32'h8000_0001 >> (index % 3)));
    expect_region_send_next(0, "region followed by words during analysis");
    expect_model_region(1, "region sent straight after a record");
    expect_register(ADDRESS_STATUS, 32'h99, 32'hffff_ffff, "STATUS after two records");

    spi_write(ADDRESS_DROPS, 32'hdead_beef);
    drops_expected = 0;
    expect_register(ADDRESS_DROPS, 32'h0, 32'hffff_ffff, "DROPS after clear");
    expect_register(ADDRESS_STATUS, 32'h89, 32'hffff_ffff, "STATUS after DROPS clear");

    // words and an end beat during analysis and CLEAR; the CLEAR alone lasts 512 core cycles
    for (int index = 0; index < 8; index++)
      queue_word(20 * index, 2 * index, 32'h0000_00ff, index == 7);
    for (int index = 0; index < 200; index++)
      beats.push_back(make_beat(1, 0, index, index % 16, 32'h5555_5555));
    beats.push_back(make_beat(0, 1, 0, 0, 32'h0));
    flush_beats();
    check_gap_words_early("words during analysis and CLEAR");
    drops_expected = 200;
    expect_model_region(0, "region followed by words during analysis and CLEAR");
    #(6000.0);
    if (records_seen != records_used)
      error("a dropped end beat produced a record");

    // kept map, with the next region sent straight after the record
    set_keep(1);
    for (int index = 0; index < 20; index++)
      queue_word(400, index % 16, 32'h0000_0003, index == 19);
    for (int index = 0; index < 10; index++)
      beats.push_back(make_beat(1, 0, 401, 7, 32'hffff_ffff));
    flush_beats();
    check_gap_words_early("words behind a kept region");
    drops_expected += 10;
    for (int index = 0; index < 20; index++)
      beats.push_back(make_beat(1, index == 19, 402, index % 16, 32'h0000_000c));
    expect_region_send_next(1, "kept region with words behind it");
    expect_model_region(1, "retest sent straight after a kept region");
    set_keep(0);
    probe_region("drops probe");
    expect_model_region(1, "drops probe");

    // DROPS saturates: words at the full bus rate while bist_mode holds the
    // core in MBIST, one short of the maximum, then one more, then more
    spi_write(ADDRESS_DROPS, 32'h0);
    bist_mode = 1'b1;
    expect_register(ADDRESS_STATUS, 32'(PHASE_MBIST), 32'h0000_0007, "MBIST for DROPS saturation");
    for (int index = 0; index < 65534; index++)
      bus_beat(make_beat(1, 0, index % 512, index % 16, 32'h0000_0001 << (index % 32)));
    bus_idle(4);
    expect_register(ADDRESS_DROPS, 32'hfffe, 32'hffff_ffff, "DROPS one short of saturation");
    bus_beat(make_beat(1, 0, 1, 1, 32'h1));
    bus_idle(4);
    expect_register(ADDRESS_DROPS, 32'hffff, 32'hffff_ffff, "DROPS at saturation");
    for (int index = 0; index < 40; index++)
      bus_beat(make_beat(1, 0, index, index % 16, 32'hffff_ffff));
    bus_idle(4);
    expect_register(ADDRESS_DROPS, 32'hffff, 32'hffff_ffff, "DROPS held at saturation");
    expect_register(ADDRESS_STATUS, 32'h10, 32'h0000_0010, "STATUS.dropped at saturation");
    bist_mode = 1'b0;
    wait_map_ready(20000.0, "after DROPS saturation");
    expect_register(ADDRESS_DROPS, 32'hffff, 32'hffff_ffff, "DROPS after MBIST");
    spi_write(ADDRESS_DROPS, 32'h1234);
    expect_register(ADDRESS_DROPS, 32'h0, 32'hffff_ffff, "DROPS cleared from saturation");
    expect_register(ADDRESS_STATUS, 32'h00, 32'h0000_0010, "STATUS.dropped cleared from saturation");
    clear_map();
    drops_expected = 0;
    probe_region("after DROPS saturation");
    expect_model_region(0, "region after DROPS saturation");
    expect_no_stray_records("drops");
  endtask

  // MEMORY BIST
  task automatic expect_bist_log(input logic [31:0] log, input logic [31:0] count, input string what);
    expect_register(ADDRESS_BISTLOG, log, 32'hffff_ffff, {what, " BISTLOG"});
    expect_register(ADDRESS_BISTCNT, count, 32'hffff_ffff, {what, " BISTCNT"});
  endtask

  task automatic test_mbist();
    logic [31:0] value;
    real start;
    real cycles;
    int words_before;

    chip_reset(100.0);

    // MBIST from idle
    #($urandom_range(0, 9) * 1.1);
    bist_mode = 1'b1;
    start = $realtime;
    spi_read(ADDRESS_STATUS, value);
    spi_read(ADDRESS_STATUS, value);
    if (value[2:0] != 3'(PHASE_MBIST))
      error($sformatf("MBIST from idle: phase %0d", value[2:0]));
    for (int index = 0; index < 50; index++)
      beats.push_back(make_beat(1, 0, index, index % 16, 32'hffff_ffff));
    flush_beats();
    drops_expected = 50;
    while (bist_done !== 1'b1 && $realtime - start < 8000.0 * core_period)
      #(core_period / 4.0);
    cycles = ($realtime - start) / core_period;
    if (bist_done !== 1'b1)
      error("bist_done did not rise");
    else if (cycles < 5120.0 || cycles > 5632.0)
      error($sformatf("MBIST took %0.1f core cycles", cycles));
    if (bist_fail !== 1'b0)
      error("bist_fail high on fault-free macros");
    expect_register(ADDRESS_BIST, 32'h1, 32'hffff_ffff, "BIST after a run");
    expect_bist_log(32'h0, 32'h0, "after a passing run");
    expect_register(ADDRESS_UNLISTED, 32'h0, 32'hffff_ffff, "unlisted 0x4C after a run");
    expect_register(ADDRESS_STATUS, 32'h35, 32'h0000_00ff, "STATUS after a run");
    expect_register(ADDRESS_DROPS, 32'd50, 32'hffff_ffff, "DROPS after words during MBIST");
    #(1000.0);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      error("bist_done and bist_fail did not hold");
    bist_mode = 1'b0;
    #(10.0 * core_period);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      error("bist_done and bist_fail did not fall with bist_mode");
    wait_map_ready(20000.0, "after MBIST");
    expect_register(ADDRESS_BIST, 32'h1, 32'hffff_ffff, "BIST after bist_mode fell");
    expect_bist_log(32'h0, 32'h0, "after bist_mode fell");
    spi_write(ADDRESS_DROPS, 32'h0);
    drops_expected = 0;

    // MBIST requested during a kept region waits for its record
    set_keep(1);
    for (int index = 0; index < 40; index++)
      queue_word(60 + index % 9, index % 16, 32'h0101_0101 << (index % 8), 0);
    flush_beats();
    bist_mode = 1'b1;
    start = $realtime;
    // with the bus idle and the words accumulated, the core still waits for
    // the region's end
    #(200.0 * core_period);
    spi_read(ADDRESS_STATUS, value);
    if (value[2:0] != 3'(PHASE_CAPTURE))
      error($sformatf("MBIST requested inside a region: phase %0d before its end", value[2:0]));
    if (bist_done !== 1'b0)
      error("bist_done high before the region's end");
    for (int index = 0; index < 40; index++)
      queue_word(200 + index % 5, (index * 7) % 16, 32'h0000_0010, index == 39);
    flush_beats();
    expect_model_region(0, "region with MBIST requested inside it");
    spi_read(ADDRESS_STATUS, value);
    if (value[2:0] != 3'(PHASE_MBIST))
      error($sformatf("MBIST after a record: phase %0d", value[2:0]));
    expect_bist_log(32'h0, 32'h0, "in the second run");
    while (bist_done !== 1'b1 && $realtime - start < 40000.0 * core_period)
      #(core_period);
    if (bist_done !== 1'b1)
      error("bist_done did not rise after the record");
    bist_mode = 1'b0;
    wait_map_ready(20000.0, "after MBIST behind a record");
    clear_map();
    probe_region("after MBIST");
    expect_model_region(0, "first region after MBIST starts from an empty map");
    expect_register(ADDRESS_STATUS, 32'h89, 32'hffff_ffff, "STATUS after MBIST and a region");

    // bist_mode falls during the run, which is read inside element 0
    bist_mode = 1'b1;
    start = $realtime;
    expect_bist_log(32'h0, 32'h0, "at the start of a third run");
    #(2000.0 * core_period - ($realtime - start));
    spi_read(ADDRESS_STATUS, value);
    if (value[2:0] != 3'(PHASE_MBIST))
      error($sformatf("MBIST run: phase %0d", value[2:0]));
    bist_mode = 1'b0;
    #(10.0 * core_period);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      error("bist pins high after a stopped run");
    expect_bist_log(32'h0, 32'h0, "after a stopped run");
    wait_map_ready(20000.0, "after a stopped MBIST run");
    clear_map();
    set_keep(0);
    probe_region("after stopped MBIST");
    expect_model_region(0, "region after a stopped MBIST run");
    expect_no_stray_records("mbist");
  endtask

  // MEMORY BIST ON A FAULTY MACRO
  localparam int WHOLE_RUN = 1 << 20;
  localparam int STOP_CYCLE = 3500;       // inside element 3

  // The fault is put into one macro model by the fault sites of
  // tb/ra_macro_sites.sv, from the same +fault plusarg.
  task automatic test_mbist_fault();
    string fault;
    int failing_reads;
    int stopped_reads;
    int other_reads;
    logic [11:0] failing;
    logic [11:0] other_failing;
    logic [31:0] bist_expected;
    logic [31:0] log_expected;
    logic [31:0] stopped_log;
    logic [31:0] other_log;
    logic [31:0] status_expected;
    logic [31:0] value;
    real start;

    if (!$value$plusargs("fault=%s", fault))
      error("no +fault given");

    // expected registers from March C- over the faulty macros
    failing_reads = march_fault(fault, 0, WHOLE_RUN, log_expected, failing);
    if (failing_reads < 0)
      error($sformatf("unknown fault %s", fault));
    bist_expected = {4'h0, failing, 14'h0, failing_reads > 0, 1'b1};
    status_expected = {24'h0, 1'b1, failing_reads > 0, 1'b1, 2'b00, 3'(PHASE_MBIST)};
    $display("fault %s: %0d failing read(s), BISTLOG 0x%08h", fault, failing_reads, log_expected);
    if (fault == "row_order") begin
      other_reads = march_fault(fault, 1, WHOLE_RUN, other_log, other_failing);
      $display("fault %s with the word order swapped in pairs: %0d failing read(s), BISTLOG 0x%08h",
               fault, other_reads, other_log);
      if (other_reads == 0)
        error("row_order fault: no failing read with the word order swapped in pairs");
    end

    // a region first, so the fail list is written and read
    chip_reset(100.0);
    probe_region("before MBIST");
    expect_model_region(0, "region before MBIST");

    // The second run is read as it starts, inside element 0, which only
    // writes. Its log must be clear there and end as the first run's.
    for (int run = 0; run < 2; run++) begin
      string what;
      what = $sformatf("%s fault run %0d", fault, run + 1);
      bist_mode = 1'b1;
      start = $realtime;
      if (run > 0)
        expect_bist_log(32'h0, 32'h0, {what, " at its start"});
      while (bist_done !== 1'b1 && $realtime - start < 8000.0 * core_period)
        #(core_period / 4.0);
      if (bist_done !== 1'b1)
        error($sformatf("%s: bist_done did not rise", what));
      if (bist_fail !== (failing_reads > 0))
        error($sformatf("%s: bist_fail %b", what, bist_fail));
      expect_register(ADDRESS_BIST, bist_expected, 32'hffff_ffff, {what, " BIST"});
      expect_bist_log(log_expected, 32'(failing_reads), what);
      expect_register(ADDRESS_STATUS, status_expected, 32'h0000_00ff, {what, " STATUS"});
      #(1000.0);
      if (bist_done !== 1'b1 || bist_fail !== (failing_reads > 0))
        error($sformatf("%s: bist_done and bist_fail did not hold", what));

      bist_mode = 1'b0;
      #(10.0 * core_period);
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        error($sformatf("%s: bist_done and bist_fail did not fall with bist_mode", what));
      wait_map_ready(20000.0, "after MBIST on a faulty macro");
      expect_register(ADDRESS_BIST, bist_expected, 32'hffff_ffff, {what, " BIST after bist_mode fell"});
      expect_bist_log(log_expected, 32'(failing_reads), {what, " after bist_mode fell"});
      spi_read(ADDRESS_STATUS, value);
      if (value[6:5] != 2'b00)
        error($sformatf("%s: STATUS 0x%08h keeps the BIST pins after bist_mode fell", what, value));

      // the faulty cells lie outside the probe, so the next region is still right
      clear_map();
      probe_region("after MBIST");
      expect_model_region(0, "region after MBIST on a faulty macro");
      expect_bist_log(log_expected, 32'(failing_reads), {what, " after a region"});
    end

    // a soft reset keeps the log
    soft_reset();
    wait_map_ready(20000.0, "after a soft reset");
    expect_bist_log(log_expected, 32'(failing_reads), {fault, " fault after a soft reset"});

    // A run stopped by bist_mode keeps what its reads logged. The stop must
    // lie 300 cycles or more from every failing read, since the run starts
    // and stops a few cycles after bist_mode moves.
    stopped_reads = march_fault(fault, 0, STOP_CYCLE, stopped_log, other_failing);
    if (march_fault(fault, 0, STOP_CYCLE - 300, other_log, other_failing) != stopped_reads ||
        march_fault(fault, 0, STOP_CYCLE + 300, other_log, other_failing) != stopped_reads)
      error($sformatf("%s fault: a failing read within 300 cycles of the stop", fault));
    bist_mode = 1'b1;
    #(STOP_CYCLE * core_period);
    bist_mode = 1'b0;
    wait_map_ready(20000.0, "after a stopped run on a faulty macro");
    expect_bist_log(stopped_log, 32'(stopped_reads), {fault, " fault after a stopped run"});

    // rst_n clears what the runs logged
    chip_reset(100.0);
    check_reset_values({fault, " fault after rst_n"});
    expect_no_stray_records("mbist_fault");
  endtask

  // RESETS FROM RANDOM STATES
  task automatic random_traffic(input int words);
    for (int index = 0; index < words; index++) begin
      if ($urandom_range(0, 9) == 0)
        beats.push_back(idle_beat());
      beats.push_back(make_beat(1, $urandom_range(0, 30) == 0, $urandom_range(0, 511),
                                $urandom_range(0, 15), $urandom & $urandom));
    end
    flush_beats();
  endtask

  task automatic random_config();
    spi_write(ADDRESS_SPARES, $urandom);
    spi_write(ADDRESS_BUDGET, $urandom_range(0, 200));
    spi_write(ADDRESS_CONTROL, $urandom_range(0, 1));
  endtask

  // Words launched from the second rising fail_clk edge after rst_n rises are
  // sampled from the third on, so they are dropped and counted until map_ready.
  real second_edge_time = 0.0;

  task automatic note_second_edge();
    @(posedge fail_clk);
    @(posedge fail_clk);
    second_edge_time = $realtime;
  endtask

  function automatic int words_from_second_edge();
    int count;
    count = 0;
    foreach (word_times[index])
      if (word_times[index] > second_edge_time - 0.5)
        count++;
    return count;
  endfunction

  // rst_n held low for low_ns from now, moved off any fail_clk edge
  task automatic pulse_rst_n(input real low_ns);
    real phase;
    phase = $realtime + low_ns - last_fail_rise;
    while (phase >= fail_period)
      phase -= fail_period;
    if (phase < 0.5 || phase > fail_period - 0.5)
      low_ns += 1.0;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
  endtask

  task automatic after_rst_n();
    clear_map();
    region_number = 0;
    spare_rows = 8;
    spare_columns = 8;
    budget = 4096;
    keep_map = 0;
    drops_expected = 0;
    records_used = records_seen;
  endtask

  // rst_n at its minimum length in the middle of traffic, checked from the first cycle after it
  task automatic reset_in_traffic(input string what, input bit with_frame);
    logic [31:0] value;
    real rise;

    word_times.delete();
    log_words = 1;
    stream_on = 1;
    fork
      stream_words(0);
      begin
        repeat ($urandom_range(5, 40)) @(posedge fail_clk);
        #($urandom_range(0, 199) * 0.1);
        if (with_frame)
          fork
            spi_write(ADDRESS_SPARES, 32'h0000_0101);
          join_none
        #($urandom_range(0, 1500) * 1.0);
        pulse_rst_n(100.0);
        rise = $realtime;
        note_second_edge();
        repeat (30) @(posedge fail_clk);
        stream_on = 0;
      end
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        if (!with_frame) begin
          #(60.0);
          spi_read(ADDRESS_STATUS, value);
          if (value[3] || value[2:0] != 3'(PHASE_CLEAR))
            error($sformatf("%s: STATUS 0x%08h in the first frame after rst_n", what, value));
        end
      end
    join
    log_words = 0;
    wait (!spi_busy);
    after_rst_n();
    wait_map_ready(20000.0, what);
    spi_read(ADDRESS_DROPS, value);
    if (value != 32'(words_from_second_edge()))
      error($sformatf("%s: DROPS %0d after the reset, expected %0d", what, value,
                      words_from_second_edge()));
    check_reset_values(what);
    spi_write(ADDRESS_DROPS, 32'h0);
  endtask

  task automatic test_resets();
    logic [31:0] unused;
    launch_delay = 1.0 + $urandom_range(0, 80) * 0.1;
    chip_reset(100.0);
    probe_region("power-up probe");
    expect_model_region(0, "first region after power-up");

    for (int round = 0; round < 6; round++) begin
      int kind;
      string what;
      kind = (round + seed) % 4;
      random_config();
      random_traffic($urandom_range(10, 120));
      what = $sformatf("reset round %0d kind %0d", round, kind);
      case (kind)
        0: reset_in_traffic({what, " rst_n alone"}, 0);
        1: reset_in_traffic({what, " rst_n with a frame"}, 1);
        2: begin
          // soft reset alone in traffic, then a frame in the first cycle after it
          stream_on = 1;
          fork
            stream_words(3);
            begin
              #($urandom_range(0, 2000) * 1.0);
              spi_write(ADDRESS_CONTROL, 32'h2);
              mark_reset();
              #(200.0);
              stream_on = 0;
            end
          join
          check_id({what, " first frame after soft reset"});
          region_number = 0;
          records_used = records_seen;
          wait_map_ready(20000.0, what);
          spi_write(ADDRESS_DROPS, 32'h0);
          drops_expected = 0;
          spi_read(ADDRESS_SPARES, unused);
          spare_rows = unused[3:0];
          spare_columns = unused[11:8];
          spi_read(ADDRESS_BUDGET, unused);
          budget = unused[15:0];
          set_keep(0);
          clear_map();
        end
        default: begin
          // spi_cs_n high in mid-frame alone, then a frame after the minimum gap
          spi_write(ADDRESS_SPARES, 32'h0000_0808);
          fork
            random_traffic(40);
            begin
              spi_frame(COMMAND_WRITE, ADDRESS_SPARES, 32'h0000_0202, $urandom_range(1, 47), 30.0,
                        50.0, unused);
              spi_write(ADDRESS_BUDGET, 32'h0000_0100);
            end
          join
          expect_register(ADDRESS_SPARES, 32'h0808, 32'hffff_ffff, {what, " cut frame"});
          expect_register(ADDRESS_BUDGET, 32'h0100, 32'hffff_ffff, {what, " frame after the cut one"});
          rst_n = 1'b0;
          #(100.0);
          rst_n = 1'b1;
          rst_rise_time = $realtime;
          clear_map();
          region_number = 0;
          records_used = records_seen;
          wait_map_ready(20000.0, what);
          spi_write(ADDRESS_DROPS, 32'h0);
          spare_rows = 8;
          spare_columns = 8;
          budget = 4096;
          keep_map = 0;
          drops_expected = 0;
        end
      endcase
      if (budget == 0)
        set_budget(64);
      probe_region(what);
      expect_model_region(0, {what, " probe"});
    end

    // all three together: a soft reset, a cut frame and rst_n at its minimum
    stream_on = 1;
    fork
      stream_words(0);
      begin
        spi_write(ADDRESS_CONTROL, 32'h2);
        fork
          spi_frame(COMMAND_WRITE, ADDRESS_BUDGET, 32'h0000_0033, 20, 30.0, 50.0, unused);
        join_none
        #(3.0 * core_period);
        rst_n = 1'b0;
        #(100.0);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
        wait (!spi_busy);
        #(500.0);
        stream_on = 0;
      end
    join
    clear_map();
    region_number = 0;
    records_used = records_seen;
    wait_map_ready(20000.0, "resets together");
    check_reset_values("resets together");
    spi_write(ADDRESS_DROPS, 32'h0);
    spare_rows = 8;
    spare_columns = 8;
    budget = 4096;
    keep_map = 0;
    drops_expected = 0;
    probe_region("resets together");
    expect_model_region(0, "probe after resets together");
    expect_no_stray_records("resets");
  endtask

  // RESET EDGES STEPPED ACROSS CLOCK TRANSFERS
  task automatic test_steps();
    logic [31:0] value;
    logic [31:0] unused;

    chip_reset(100.0);

    // rst_n rising at each point of a fail_clk period, with a word on every beat
    for (int step = 0; step < 10; step++) begin
      real rise;
      word_times.delete();
      log_words = 1;
      stream_on = 1;
      fork
        stream_words(0);
        begin
          @(posedge fail_clk);
          #(5.0);
          rst_n = 1'b0;
          #(100.0 + 0.7 + 2.0 * step);
          rst_n = 1'b1;
          rise = $realtime;
          rst_rise_time = rise;
          note_second_edge();
          repeat (30) @(posedge fail_clk);
          stream_on = 0;
        end
        begin
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          #(0.4);
          spi_read(ADDRESS_STATUS, value);
          if (value[3])
            error($sformatf("rst_n step %0d: map_ready in the first frame", step));
        end
        begin
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          @(posedge res_clk);
          if ($realtime - rise > 4.0 * core_period + 0.01)
            error($sformatf("rst_n step %0d: res_clk started %0.3f ns after rst_n", step,
                            $realtime - rise));
        end
      join
      log_words = 0;
      after_rst_n();
      wait_map_ready(20000.0, $sformatf("rst_n step %0d", step));
      spi_read(ADDRESS_DROPS, value);
      if (value != 32'(words_from_second_edge()))
        error($sformatf("rst_n step %0d: DROPS %0d, expected %0d", step, value,
                        words_from_second_edge()));
      spi_write(ADDRESS_DROPS, 32'h0);
    end

    // map_ready within 530 core cycles of rst_n
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    #(530.0 * core_period - 15.0 * spi_period);
    expect_register(ADDRESS_STATUS, 32'h09, 32'h0000_000f, "map_ready 530 core cycles after rst_n");
    spi_write(ADDRESS_DROPS, 32'h0);

    // rst_n rising across the first SPI bits of a frame that began in reset
    for (int step = 0; step < 12; step++) begin
      fork
        begin
          rst_n = 1'b0;
          #(100.0);
          spi_frame(COMMAND_WRITE, ADDRESS_SPARES, 32'h0000_0404, 48, 30.0, 50.0, unused);
        end
        begin
          #(100.0 + 0.5 + 3.5 * step);
          rst_n = 1'b1;
          rst_rise_time = $realtime;
        end
      join
      expect_register(ADDRESS_SPARES, 32'h0808, 32'hffff_ffff,
                      $sformatf("frame begun in reset, rst_n step %0d", step));
    end

    // spi_cs_n falling across an SPI bit, 60 ns or more after rst_n rises
    for (int step = 0; step < 12; step++) begin
      rst_n = 1'b0;
      #(100.0);
      rst_n = 1'b1;
      rst_rise_time = $realtime;
      #(60.0 + 3.5 * step);
      spi_write(ADDRESS_SPARES, 32'h0000_0100 + step % 9);
      expect_register(ADDRESS_SPARES, 32'h0100 + step % 9, 32'hffff_ffff,
                      $sformatf("frame after rst_n, step %0d", step));
    end

    // spi_cs_n rising across the last bit of a write
    for (int step = 0; step < 12; step++) begin
      logic [31:0] data;
      data = 32'h0000_0500 + step;
      spi_write(ADDRESS_BUDGET, 32'h0000_0001);
      if (step < 6) begin
        spi_frame(COMMAND_WRITE, ADDRESS_BUDGET, data, 47, 15.0 + 4.0 * step, 50.0, unused);
        expect_register(ADDRESS_BUDGET, 32'h1, 32'hffff_ffff, $sformatf("frame cut at step %0d", step));
      end else begin
        spi_frame(COMMAND_WRITE, ADDRESS_BUDGET, data, 48, 0.3 + 3.7 * (step - 6), 50.0, unused);
        expect_register(ADDRESS_BUDGET, data, 32'hffff_ffff, $sformatf("frame ended at step %0d", step));
      end
    end

    wait_map_ready(20000.0, "steps");
    spi_write(ADDRESS_DROPS, 32'h0);
    clear_map();
    region_number = 0;
    spare_rows = 8;
    spare_columns = 8;
    budget = 1;
    keep_map = 0;
    drops_expected = 0;
    records_used = records_seen;
    set_spares(8, 8);
    set_budget(4096);
    probe_region("steps probe");
    expect_model_region(0, "steps probe");
    expect_no_stray_records("steps");
  endtask

  // The verdict of the test that ran, and the end of the simulation.
  task automatic end_test();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d error(s) in %s", errors, test_name);
    $finish;
  endtask

  bit test_started = 0;

  // MAIN
  initial begin
    real core_start;
    real fail_start;

    // rst_n is low from power-up. Its asynchronous resets act on the level in
    // silicon, but in simulation only on an edge, so it falls at time 0; a
    // level without an edge would leave every flop behind a reset synchronizer
    // in its power-up state until the first clock edge.
    rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes_expected));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));

    core_start = $urandom_range(0, 999) * 0.004;
    fail_start = $urandom_range(0, 999) * 0.009 + 0.37;
    fork
      run_core_clock(core_start);
      run_fail_clock(fail_start);
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL [%s]: watchdog at %0.0f us", test_name, watchdog_us);
        $finish;
      end
    join_none

    $display("run %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload", "virus", "collisions", "search", "cases", "spi", "softreset", "drops",
      "mbist", "mbist_fault", "resets", "steps":
        test_started = 1;
      default: begin
        error($sformatf("unknown test %s", test_name));
        end_test();
      end
    endcase
  end

  // TESTS
  // Each test is a process of its own, started by MAIN at time 0. Verilator
  // inlines every task into the process that calls it; with all tests in one
  // process, its C++ was one function of 25 MB whose optimized compile took
  // over 40 minutes. The random stream is Verilator's one generator, so the
  // order of its draws is as before.
  `define RA_TEST(NAME, BODY) \
    initial begin \
      wait (test_started); \
      if (test_name == NAME) begin \
        BODY \
        end_test(); \
      end \
    end

  `RA_TEST("workload", test_workload();)
  `RA_TEST("virus", test_virus();)
  `RA_TEST("collisions",
           run_case_list({"tests/cases/bench_hand/collisions.txt,tests/cases/bench/collisions.txt,",
                          "tests/cases/bench/saturation.txt"});)
  // The search phase itself is not seen at the pins. It lies between the two
  // times that the search test prints, after the must-repair scan and before
  // the CLEAR.
  `RA_TEST("search",
           run_case_list({"tests/cases/bench_hand/search.txt,tests/cases/bench_hand/extraction.txt,",
                          "tests/cases/bench_hand/subtrees.txt,tests/cases/bench/search.txt,",
                          "tests/cases/bench/bound.txt,tests/cases/bench/budget.txt"});
           $display("FIGURE heaviest_region_end_ns %0.3f", heaviest_end);
           $display("FIGURE heaviest_record_ns %0.3f", heaviest_record);
           $display("NOTE longest analysis %0.0f ns, region ending at %s", heaviest_span, heaviest_where);)
  `RA_TEST("cases",
           run_case_list({"tests/cases/bench/forced.txt,tests/cases/bench/clustered.txt,",
                          "tests/cases/bench/burnin.txt,tests/cases/bench/workload.txt,",
                          "tests/cases/bench/virus.txt"});)
  `RA_TEST("spi", test_spi();)
  `RA_TEST("softreset", test_softreset();)
  `RA_TEST("drops", test_drops();)
  `RA_TEST("mbist", test_mbist();)
  `RA_TEST("mbist_fault", test_mbist_fault();)
  `RA_TEST("resets", test_resets();)
  `RA_TEST("steps", test_steps();)
  `undef RA_TEST

endmodule
