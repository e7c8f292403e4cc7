// Ajuga-TRK model case runner

module ajuga_model_cases;

  import ajuga_model_pkg::*;

  ajuga_model model;
  string path;
  string command;
  string rest;
  int file;
  int checks;
  int errors;
  longint beats_fed [2];

  // The buffer writes 16-sample lines of four beats, and W counts blocks.
  function automatic bit [31:0] wcount(int a);
    return 32'(beats_fed[a] / 4) * BLOCKS_PER_LINE;
  endfunction

  function automatic void feed(int a, bit [31:0] data);
    model.beat(a, data);
    beats_fed[a]++;
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("  mismatch in check %0d: %s", checks, what);
    end
  endfunction

  initial begin
    model = new();
    beats_fed = '{0, 0};
    if (!$value$plusargs("case=%s", path)) $fatal(1, "give the case file as +case=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);

    // run each command of the case
    while ($fscanf(file, "%s", command) == 1) begin
      if (command.substr(0, 0) == "#") begin
        void'($fgets(rest, file));
      end else if (command == "lanes") begin
        int lanes;
        void'($fscanf(file, "%d", lanes));
        if (lanes != LANES)
          $fatal(1, "%s: written for %0d lanes, the model has %0d", path, lanes, LANES);
      end else if (command == "write") begin
        bit [31:0] addr;
        bit [31:0] data;
        void'($fscanf(file, "%h %h", addr, data));
        model.port_write(addr[15:0], data, wcount(0), wcount(1));
      end else if (command == "beats") begin
        int a;
        int count;
        bit [31:0] data;
        void'($fscanf(file, "%d %d", a, count));
        for (int i = 0; i < count; i++) begin
          void'($fscanf(file, "%h", data));
          feed(a, data);
        end
      end else if (command == "noise") begin
        int a;
        int count;
        bit [31:0] state;
        void'($fscanf(file, "%d %d %h", a, count, state));
        for (int i = 0; i < count; i++) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          feed(a, state);
        end
      end else if (command == "enable") begin
        int ch;
        void'($fscanf(file, "%d", ch));
        model.enable(ch);
      end else if (command == "park") begin
        int ch;
        void'($fscanf(file, "%d", ch));
        model.park(ch);
      end else if (command == "dump") begin
        int ch;
        logic [63:0] expected;
        dump_beats_t beats;
        bit ready;
        void'($fscanf(file, "%d", ch));
        ready = model.next_dump(ch, beats);
        check(ready, $sformatf("channel %0d has no dump", ch));
        for (int i = 0; i < 20; i++) begin
          void'($fscanf(file, "%h", expected));
          if (ready)
            check(beats[i] === expected, $sformatf("channel %0d dump beat %0d is %h, expected %h",
                                                   ch, i, beats[i], expected));
        end
      end else if (command == "nodump") begin
        int ch;
        dump_beats_t beats;
        void'($fscanf(file, "%d", ch));
        check(!model.next_dump(ch, beats), $sformatf("channel %0d dumped early", ch));
      end else if (command == "word") begin
        int ch;
        int index;
        logic [63:0] expected;
        logic [63:0] actual;
        void'($fscanf(file, "%d %d %h", ch, index, expected));
        actual = model.state_word(ch, index);
        check(actual === expected, $sformatf("channel %0d word %0d is %h, expected %h", ch, index,
                                             actual, expected));
      end else if (command == "wipe") begin
        bit [31:0] sample;
        int h;
        int expected_i;
        int expected_q;
        int actual_i;
        int actual_q;
        void'($fscanf(file, "%h %d %d %d", sample, h, expected_i, expected_q));
        model.wipe(sample[7:0], h, actual_i, actual_q);
        check(actual_i == expected_i && actual_q == expected_q,
              $sformatf("wipe of %h at %0d is %0d %0d, expected %0d %0d", sample[7:0], h,
                        actual_i, actual_q, expected_i, expected_q));
      end else if (command == "cordic") begin
        int p_i;
        int p_q;
        bit [31:0] expected_z;
        bit [31:0] expected_pd;
        bit [31:0] z;
        void'($fscanf(file, "%d %d %h %h", p_i, p_q, expected_z, expected_pd));
        z = model.cordic(p_i, p_q);
        check(z == expected_z && model.phase_disc(z) == expected_pd[15:0],
              $sformatf("cordic of (%0d, %0d) is %h pd %h, expected %h pd %h", p_i, p_q, z,
                        model.phase_disc(z), expected_z, expected_pd[15:0]));
      end else if (command == "mul") begin
        bit [31:0] gain;
        bit [31:0] value;
        bit [31:0] expected;
        void'($fscanf(file, "%h %h %h", gain, value, expected));
        check(model.mul(gain, value) == expected,
              $sformatf("mul(%h, %h) is %h, expected %h", gain, value, model.mul(gain, value),
                        expected));
      end else if (command == "dll") begin
        int early_i;
        int early_q;
        int late_i;
        int late_q;
        int expected;
        void'($fscanf(file, "%d %d %d %d %d", early_i, early_q, late_i, late_q, expected));
        check(model.dll(early_i, early_q, late_i, late_q) == expected,
              $sformatf("dll of (%0d, %0d) and (%0d, %0d) is %0d, expected %0d", early_i,
                        early_q, late_i, late_q, model.dll(early_i, early_q, late_i, late_q),
                        expected));
      end else begin
        $fatal(1, "%s: unknown command %s", path, command);
      end
    end
    $fclose(file);

    // report
    if (checks == 0) $fatal(1, "%s: no checks", path);
    if (errors != 0) $fatal(1, "%s: %0d of %0d checks failed", path, errors, checks);
    $display("  %0d checks passed", checks);
    $finish;
  end

endmodule
