`timescale 1ns/1ps

module ra_search_tb;

    parameter int LANES = 6;

    localparam int WATCHDOG_CYCLES = 4_000_000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic [8:0]  list_length = '0;
    logic [3:0]  rows_free = '0;
    logic [3:0]  columns_free = '0;
    logic [15:0] budget = '0;
    logic        list_read;
    logic [7:0]  list_address;
    logic [8:0]  list_row;
    logic [8:0]  list_column;
    logic        done;
    logic [1:0]  result;
    logic [2:0]  subtree;
    logic [15:0] nodes;
    logic [4:0]  line_count;
    logic [3:0]  line_index = '0;
    logic        line_column;
    logic [8:0]  line_address;

    always #4.1665 clk = ~clk;

    ra_search #(.LANES(LANES)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .soft_clear   (1'b0),
        .lane_clear   ('0),
        .test_mode    (1'b0),
        .start        (start),
        .list_length  (list_length),
        .rows_free    (rows_free),
        .columns_free (columns_free),
        .budget       (budget),
        .list_read    (list_read),
        .list_address (list_address),
        .list_row     (list_row),
        .list_column  (list_column),
        .done         (done),
        .result       (result),
        .subtree      (subtree),
        .nodes        (nodes),
        .line_count   (line_count),
        .line_index   (line_index),
        .line_column  (line_column),
        .line_address (line_address)
    );

    // FAIL LIST
    // Two cycles from read to data, with noise on the bus after cycles without a read.
    logic [8:0]  memory_row [256];
    logic [8:0]  memory_column [256];
    logic [17:0] read_stage1;
    logic [17:0] read_stage2;

    always @(posedge clk) begin
        if (list_read) begin
            read_stage1 <= {memory_row[list_address], memory_column[list_address]};
        end else begin
            read_stage1 <= 18'($urandom);
        end
        read_stage2 <= read_stage1;
    end

    assign list_row = read_stage2[17:9];
    assign list_column = read_stage2[8:0];

    // SWEEP ORDER
    int sweep_length = 1;
    int sweep_next = 0;
    int sweep_errors = 0;
    int done_pulses = 0;

    always @(posedge clk) begin
        if (start) begin
            sweep_next <= 0;
        end else if (list_read) begin
            if (int'(list_address) != sweep_next) begin
                sweep_errors <= sweep_errors + 1;
            end
            sweep_next <= (sweep_next + 1) % sweep_length;
        end
        if (done) begin
            done_pulses <= done_pulses + 1;
        end
    end

    // CASE FILE
    int          case_length;
    int          case_rows;
    int          case_columns;
    int          case_budget;
    int          entry_count;
    int          expect_fields [4];
    bit          have_expect;
    int          line_total;
    int          line_kind [16];
    int          line_value [16];
    string       read_error;

    function automatic string strip_comment(string text);
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] == "#") begin
                return (i == 0) ? "" : text.substr(0, i - 1);
            end
        end
        return text;
    endfunction

    // $sscanf cannot count the fields of a short record, so records are split here.
    function automatic void split_words(input string text, ref string words[$]);
        string word;

        words.delete();
        word = "";
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r") begin
                if (word != "") begin
                    words.push_back(word);
                end
                word = "";
            end else begin
                word = {word, string'(text[i])};
            end
        end
        if (word != "") begin
            words.push_back(word);
        end
    endfunction

    task automatic read_case(input string path);
        int    fd;
        string text;
        string words[$];
        string key;
        int    a;
        int    b;
        int    c;
        int    d;
        int    fields;

        read_error = "";
        case_length = -1;
        case_rows = -1;
        case_columns = -1;
        case_budget = -1;
        entry_count = 0;
        have_expect = 0;
        line_total = 0;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            read_error = "cannot open";
            return;
        end
        while (!$feof(fd)) begin
            text = "";
            void'($fgets(text, fd));
            text = strip_comment(text);
            split_words(text, words);
            fields = words.size();
            if (fields == 0) begin
                continue;
            end
            key = words[0];
            a = (fields > 1) ? words[1].atoi() : 0;
            b = (fields > 2) ? words[2].atoi() : 0;
            c = (fields > 3) ? words[3].atoi() : 0;
            d = (fields > 4) ? words[4].atoi() : 0;
            if (key == "length" && fields == 2) begin
                case_length = a;
            end else if (key == "free" && fields == 3) begin
                case_rows = a;
                case_columns = b;
            end else if (key == "budget" && fields == 2) begin
                case_budget = a;
            end else if (key == "entry" && fields == 3 && entry_count < 256) begin
                memory_row[entry_count] = 9'(a);
                memory_column[entry_count] = 9'(b);
                entry_count++;
            end else if (key == "expect" && fields == 5) begin
                expect_fields = '{a, b, c, d};
                have_expect = 1;
            end else if (key == "line" && fields == 3 && line_total < 16) begin
                line_kind[line_total] = a;
                line_value[line_total] = b;
                line_total++;
            end else begin
                read_error = {"bad record: ", text};
            end
        end
        $fclose(fd);
        if (read_error != "") begin
            return;
        end
        if (case_length < 1 || case_length > 256 || entry_count != case_length) begin
            read_error = "length does not match the entries";
        end else if (case_rows < 0 || case_rows > 8 || case_columns < 0 || case_columns > 8) begin
            read_error = "bad spares";
        end else if (case_budget < 0 || case_budget > 65535 || !have_expect) begin
            read_error = "bad budget or no expect record";
        end else if (line_total != expect_fields[3]) begin
            read_error = "line records do not match the expect record";
        end
    endtask

    // CHECKS
    int    passed = 0;
    int    failed = 0;
    string problem;

    task automatic check_outputs(input string when);
        if (result != 2'(expect_fields[0]) || subtree != 3'(expect_fields[1])
                || nodes != 16'(expect_fields[2]) || line_count != 5'(expect_fields[3])) begin
            problem = $sformatf("%s: got %0d %0d %0d %0d, expected %0d %0d %0d %0d", when,
                                result, subtree, nodes, line_count, expect_fields[0],
                                expect_fields[1], expect_fields[2], expect_fields[3]);
            return;
        end
        for (int i = 0; i < line_total; i++) begin
            line_index = 4'(i);
            #1;
            if (line_column != 1'(line_kind[i]) || line_address != 9'(line_value[i])) begin
                problem = $sformatf("%s: line %0d is %0d %0d, expected %0d %0d", when, i,
                                    line_column, line_address, line_kind[i], line_value[i]);
                return;
            end
        end
    endtask

    task automatic run_case(input string path);
        int cycles;

        problem = "";
        read_case(path);
        if (read_error != "") begin
            problem = read_error;
        end else begin
            for (int i = case_length; i < 256; i++) begin
                memory_row[i] = 9'($urandom);
                memory_column[i] = 9'($urandom);
            end
            @(negedge clk);
            sweep_length = case_length;
            sweep_errors = 0;
            done_pulses = 0;
            start = 1'b1;
            list_length = 9'(case_length);
            rows_free = 4'(case_rows);
            columns_free = 4'(case_columns);
            budget = 16'(case_budget);
            @(negedge clk);
            start = 1'b0;
            list_length = 9'($urandom);
            rows_free = 4'($urandom);
            columns_free = 4'($urandom);
            budget = 16'($urandom);

            cycles = 0;
            while (!done && cycles < WATCHDOG_CYCLES) begin
                @(negedge clk);
                cycles++;
            end
            if (!done) begin
                problem = "no done";
            end else begin
                check_outputs("at done");
                repeat (5) @(negedge clk);
                if (problem == "") begin
                    check_outputs("after done");
                end
                if (problem == "" && done_pulses != 1) begin
                    problem = $sformatf("%0d done pulses", done_pulses);
                end
                if (problem == "" && sweep_errors != 0) begin
                    problem = $sformatf("%0d reads out of sweep order", sweep_errors);
                end
                if (problem == "" && list_read) begin
                    problem = "list still read after done";
                end
            end
        end

        if (problem == "") begin
            passed++;
            $display("PASS %s", path);
        end else begin
            failed++;
            $display("FAIL %s: %s", path, problem);
        end
    endtask

    // MAIN
    initial begin
        string list_file;
        string path;
        int    fd;
        int    number;

        if (!$value$plusargs("list=%s", list_file)) begin
            $display("BENCH FAIL: no +list= file");
            $finish;
        end
        fd = $fopen(list_file, "r");
        if (fd == 0) begin
            $display("BENCH FAIL: cannot open %s", list_file);
            $finish;
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // A reset between some cases, the others run back to back.
        number = 0;
        while ($fgets(path, fd) != 0) begin
            while (path.len() > 0 && (path[path.len() - 1] == "\n" || path[path.len() - 1] == " ")) begin
                path = path.substr(0, path.len() - 2);
            end
            if (path.len() == 0) begin
                continue;
            end
            if (number % 5 == 4) begin
                rst_n = 1'b0;
                @(negedge clk);
                rst_n = 1'b1;
                @(negedge clk);
            end
            run_case(path);
            number++;
        end
        $fclose(fd);

        $display("LANES %0d: %0d passed, %0d failed", LANES, passed, failed);
        if (failed == 0 && passed > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
