`timescale 1ns/1ps
module vector_tb;

  localparam int INPUTS  = 41;
  localparam int OUTPUTS = 13;

  // PINS
  logic [INPUTS-1:0] drive = '0;

  wire       adc_clk    = drive[0];
  wire       frame_sync = drive[1];
  wire       line_sync  = drive[2];
  wire       rst_n      = drive[3];
  wire       scan_en    = drive[4];
  wire       spi_cs_n   = drive[5];
  wire       spi_mosi   = drive[6];
  wire       spi_sck    = drive[7];
  wire       test_mode  = drive[8];
  wire [7:0] adc_d0     = drive[16:9];
  wire [7:0] adc_d1     = drive[24:17];
  wire [7:0] adc_d2     = drive[32:25];
  wire [7:0] adc_d3     = drive[40:33];
  wire       host_clk;
  wire       host_valid;
  wire       spi_miso;
  wire       status_irq;
  wire       status_lock;
  wire [7:0] host_data;

  wire [OUTPUTS-1:0] observe = {host_data, status_lock, status_irq, spi_miso, host_valid, host_clk};

  stanwood dut (.*);

  function automatic string input_name(int index);
    string scalars[9] = '{"adc_clk", "frame_sync", "line_sync", "rst_n", "scan_en", "spi_cs_n",
                          "spi_mosi", "spi_sck", "test_mode"};
    if (index < 9) return scalars[index];
    return $sformatf("adc_d%0d[%0d]", (index - 9) / 8, (index - 9) % 8);
  endfunction

  function automatic string output_name(int index);
    string scalars[5] = '{"host_clk", "host_valid", "spi_miso", "status_irq", "status_lock"};
    if (index < 5) return scalars[index];
    return $sformatf("host_data[%0d]", index - 5);
  endfunction

  function automatic int input_index(string name);
    for (int index = 0; index < INPUTS; index++)
      if (input_name(index) == name) return index;
    return -1;
  endfunction

  function automatic int output_index(string name);
    for (int index = 0; index < OUTPUTS; index++)
      if (output_name(index) == name) return index;
    return -1;
  endfunction

  // RUN STATE
  string file_name;
  int    file = 0;
  int    line_number = 0;
  string tokens[$];
  bit    failed_read = 1'b0;
  int    report_limit = 50;
  int    mismatches = 0;
  int    compares = 0;
  int    vectors = 0;
  int    promised = -1;
  string label = "start";
  int    label_vector = 0;
  string first_fail = "";

  // HEADER
  int    clock_index = -1;
  int    input_order[INPUTS];         // file position to pin index
  int    output_order[OUTPUTS];
  real   period_ns = 0.0;
  real   rise_ns;
  real   fall_ns;
  real   input_ns;
  real   strobe_ns;

  // PARSING
  task automatic read_error(string message);
    $display("ERROR %s:%0d: %s", file_name, line_number, message);
    failed_read = 1'b1;
  endtask

  function automatic bit split(string line, ref string parts[$]);
    int start = 0;
    parts.delete();
    if (line.len() == 0) return 1'b0;
    for (int index = 0; index <= line.len(); index++) begin
      if (index == line.len() || line[index] == " ") begin
        if (index == start) return 1'b0;
        parts.push_back(line.substr(start, index - 1));
        start = index + 1;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit is_count(string text);
    if (text.len() == 0 || text.len() > 9) return 1'b0;
    for (int index = 0; index < text.len(); index++)
      if (text[index] < "0" || text[index] > "9") return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit is_time(string text);
    int dots = 0;
    if (text.len() == 0 || text.len() > 12) return 1'b0;
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == ".") dots++;
      else if (text[index] < "0" || text[index] > "9") return 1'b0;
    end
    return dots <= 1;
  endfunction

  // Comments are skipped; a line without a record (blank, double space, trailing space) is an error.
  task automatic next_record(output bit found);
    string line;
    found = 1'b0;
    while (!failed_read) begin
      if ($fgets(line, file) == 0) return;
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() > 0 && line[0] == "#") continue;
      if (!split(line, tokens)) begin
        read_error("line without a record, or fields not separated by single spaces");
        return;
      end
      found = 1'b1;
      return;
    end
  endtask

  task automatic read_ports(bit is_input);
    int count = is_input ? INPUTS : OUTPUTS;
    bit seen[int];
    if (tokens.size() != count + 2 || tokens[1] != $sformatf("%0d", count)) begin
      read_error($sformatf("'%s' must list the chip's %0d ports", tokens[0], count));
      return;
    end
    for (int position = 0; position < count; position++) begin
      int index = is_input ? input_index(tokens[position + 2]) : output_index(tokens[position + 2]);
      if (index < 0 || seen.exists(index)) begin
        read_error($sformatf("'%s' is no %s port of the chip, or listed twice", tokens[position + 2],
                             is_input ? "input" : "output"));
        return;
      end
      seen[index] = 1'b1;
      if (is_input) input_order[position] = index;
      else output_order[position] = index;
    end
  endtask

  task automatic read_header(output bit ok);
    bit found;
    bit seen[string];
    ok = 1'b0;
    next_record(found);
    if (!found || tokens.size() != 2 || tokens[0] != "STANWOOD-PATTERNS" || tokens[1] != "1") begin
      if (!failed_read) read_error("not a pattern file of version 1");
      return;
    end
    forever begin
      next_record(found);
      if (!found) begin
        if (!failed_read) read_error("the file ends inside the header");
        return;
      end
      if (seen.exists(tokens[0])) begin
        read_error($sformatf("'%s' given twice", tokens[0]));
        return;
      end
      seen[tokens[0]] = 1'b1;
      case (tokens[0])
        "design":
          if (tokens.size() != 2 || tokens[1] != "stanwood") read_error("design must be stanwood");
        "timing": begin
          if (tokens.size() != 6 || !is_time(tokens[1]) || !is_time(tokens[2]) || !is_time(tokens[3])
              || !is_time(tokens[4]) || !is_time(tokens[5])) begin
            read_error("timing needs the period, clock rise, clock fall, input and strobe times in ns");
            return;
          end
          period_ns = tokens[1].atoreal();
          rise_ns = tokens[2].atoreal();
          fall_ns = tokens[3].atoreal();
          input_ns = tokens[4].atoreal();
          strobe_ns = tokens[5].atoreal();
          if (!(rise_ns < fall_ns && fall_ns < period_ns && input_ns < period_ns && strobe_ns < period_ns
                && input_ns != rise_ns && input_ns != fall_ns && strobe_ns != input_ns)) begin
            read_error("timing: edges out of order, outside the period or coinciding");
            return;
          end
        end
        "clock": begin
          if (tokens.size() == 2) clock_index = input_index(tokens[1]);
          if (clock_index < 0) read_error("clock must name one input");
        end
        "inputs":  read_ports(1'b1);
        "outputs": read_ports(1'b0);
        "vectors": begin
          if (tokens.size() != 2 || !is_count(tokens[1])) read_error("vectors needs a count");
          else promised = tokens[1].atoi();
        end
        default: read_error($sformatf("unknown header record '%s'; a vector file is expected", tokens[0]));
      endcase
      if (failed_read) return;
      if (tokens[0] == "vectors") break;
    end
    if (!seen.exists("design") || !seen.exists("timing") || !seen.exists("clock") || !seen.exists("inputs")
        || !seen.exists("outputs")) begin
      read_error("design, timing, clock, inputs and outputs must come before vectors");
      return;
    end
    ok = 1'b1;
  endtask

  // VECTORS
  // The events of one vector are taken in time order: the clock's rise and fall for a pulse, the
  // inputs' change and the strobe.
  task automatic apply(bit pulse, logic [INPUTS-1:0] values, logic [OUTPUTS-1:0] expected,
                       logic [OUTPUTS-1:0] checked);
    real times[4] = '{rise_ns, fall_ns, input_ns, strobe_ns};
    bit  done[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    real now = 0.0;
    for (int step = 0; step < 4; step++) begin
      int next = -1;
      for (int event_index = 0; event_index < 4; event_index++)
        if (!done[event_index] && (next < 0 || times[event_index] < times[next])) next = event_index;
      done[next] = 1'b1;
      #(times[next] - now);
      now = times[next];
      case (next)
        0: if (pulse) drive[clock_index] = 1'b1;
        1: drive[clock_index] = 1'b0;
        2: begin
          values[clock_index] = drive[clock_index];
          drive = values;
        end
        3: compare(observe, expected, checked);
      endcase
    end
    #(period_ns - now);
    vectors++;
    label_vector++;
  endtask

  task automatic compare(logic [OUTPUTS-1:0] sampled, logic [OUTPUTS-1:0] expected, logic [OUTPUTS-1:0] checked);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!checked[index]) continue;
      compares++;
      if (sampled[index] !== expected[index]) begin
        string where = $sformatf("%s vector %0d (vector %0d)", label, label_vector, vectors);
        mismatches++;
        if (first_fail == "") first_fail = where;
        if (mismatches <= report_limit)
          $display("MISMATCH %s at %0t: %s expected %b got %b", where, $time, output_name(index),
                   expected[index], sampled[index]);
      end
    end
  endtask

  task automatic play_line(output bit ok);
    int count;
    bit pulse;
    logic [INPUTS-1:0] values = '0;
    logic [OUTPUTS-1:0] expected = '0;
    logic [OUTPUTS-1:0] checked = '0;
    ok = 1'b0;
    if (tokens.size() != 4 || !is_count(tokens[1]) || tokens[1].atoi() == 0
        || tokens[2].len() != INPUTS || tokens[3].len() != OUTPUTS) begin
      read_error($sformatf("v needs a count and %0d input and %0d output characters", INPUTS, OUTPUTS));
      return;
    end
    count = tokens[1].atoi();
    for (int position = 0; position < INPUTS; position++) begin
      byte value = tokens[2][position];
      int  pin = input_order[position];
      if (pin == clock_index ? !(value inside {"0", "P"}) : !(value inside {"0", "1"})) begin
        read_error($sformatf("%s driven '%c'", input_name(pin), value));
        return;
      end
      if (pin == clock_index) pulse = value == "P";
      else values[pin] = value == "1";
    end
    for (int position = 0; position < OUTPUTS; position++) begin
      byte value = tokens[3][position];
      int  pin = output_order[position];
      if (!(value inside {"0", "1", "X"})) begin
        read_error($sformatf("%s expected '%c'", output_name(pin), value));
        return;
      end
      checked[pin] = value != "X";
      expected[pin] = value == "1";
    end
    repeat (count) apply(pulse, values, expected, checked);
    ok = 1'b1;
  endtask

  // MAIN
  initial begin
    bit ok;
    bit found;
    bit ended;
    ended = 1'b0;
    void'($value$plusargs("report_limit=%d", report_limit));
    if (!$value$plusargs("patterns=%s", file_name)) begin
      $display("ERROR no pattern file: give +patterns=FILE");
      failed_read = 1'b1;
    end else begin
      file = $fopen(file_name, "r");
      if (file == 0) begin
        $display("ERROR cannot open %s", file_name);
        failed_read = 1'b1;
      end
    end

    if (!failed_read) begin
      read_header(ok);
      if (ok) $display("pattern file %s: %0d vectors of %0.1f ns", file_name, promised, period_ns);
      while (ok && !failed_read) begin
        next_record(found);
        if (!found) begin
          if (!failed_read) read_error("the file ends without an 'end' line");
          break;
        end
        case (tokens[0])
          "label": begin
            if (tokens.size() != 2) read_error("label needs one name");
            label = tokens[1];
            label_vector = 0;
          end
          "v": play_line(ok);
          "end": begin
            if (tokens.size() != 1) read_error("end takes no fields");
            ended = 1'b1;
          end
          default: read_error($sformatf("unknown record '%s' among the vectors", tokens[0]));
        endcase
        if (ended) break;
      end
      if (ended) begin
        next_record(found);
        if (found) read_error($sformatf("'%s' after the end line", tokens[0]));
      end
      if (!failed_read && vectors != promised) begin
        $display("ERROR %s: %0d vectors promised, %0d found", file_name, promised, vectors);
        failed_read = 1'b1;
      end
      $fclose(file);
    end

    if (mismatches > report_limit) $display("%0d mismatches not shown", mismatches - report_limit);
    $display("mismatches: %0d", mismatches);
    if (first_fail != "") $display("first mismatch: %s", first_fail);
    if (mismatches == 0 && !failed_read && compares > 0) begin
      $display("VECTORS PASS: %0d vectors, %0d compares", vectors, compares);
    end else begin
      $display("VECTORS FAIL: %0d vectors, %0d compares, %0d mismatches%s", vectors, compares, mismatches,
               failed_read ? ", pattern file not read to its end" : "");
      $error("vector simulation failed");
    end
    $finish;
  end

endmodule
