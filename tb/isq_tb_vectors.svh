// Replay of tests/cases vector files against the DUT, one vector line set per clk cycle.
//
// Line types (hex fields unless noted):
//   # ...                                   comment
//   W <first> <end>                         steady window, decimal cycles, end excluded
//   U <id> <uop>                            micro-op of that id, defined before its first use
//   I <rst_n> <disp_valid> <id0> <id1> <id2> <id3> <ld_valid> <ld_tag> <ld_cancel> <cpl_valid> <cpl_tag>
//   O <disp_ready> <iss_valid> <iss_shadow> <id of each valid port, port 0 first>
//   R <n>                                   the last cycle again, n more times
//   C <ctrl> <length>                       CTRL write during an idle stretch that starts here
//   K <ctrl> <length> <issued>              the same, with only the issue count compared in the stretch

// REPLAY STATE
int          vec_cycle;
longint      vec_issued;
bit          vec_busy;

logic [79:0] vec_uops [int];
logic [79:0] vec_tok [0:31];
bit          vec_ctrl_done;
logic [31:0] vec_ctrl_value;

logic        vec_in_rst_n;
logic [3:0]  vec_in_valid;
logic [79:0] vec_in_uop [0:3];
logic [1:0]  vec_in_ld_valid;
logic [15:0] vec_in_ld_tag;
logic        vec_in_cancel;
logic [1:0]  vec_in_cpl_valid;
logic [15:0] vec_in_cpl_tag;

logic        vec_ex_ready;
logic [7:0]  vec_ex_valid;
logic [15:0] vec_ex_shadow;
logic [79:0] vec_ex_uop [0:7];
int          vec_ex_id [0:7];

int          vec_errors;
int          vec_printed;
int          vec_compare_from;
int          vec_window_first;
int          vec_window_end;
longint      vec_window_count;
int          vec_stretch_end;
bit          vec_stretch_loose;
longint      vec_stretch_expect;
longint      vec_stretch_count;
realtime     vec_period;

// LINE PARSING
function automatic int vec_split(string line);
  int          count;
  bit          in_token;
  logic [79:0] value;
  count = 0;
  in_token = 0;
  value = '0;
  for (int i = 1; i < line.len(); i++) begin
    byte c;
    int  digit;
    c = line.getc(i);
    digit = -1;
    if (c >= "0" && c <= "9") digit = int'(c) - int'("0");
    else if (c >= "a" && c <= "f") digit = int'(c) - int'("a") + 10;
    else if (c >= "A" && c <= "F") digit = int'(c) - int'("A") + 10;
    if (digit >= 0) begin
      value = {value[75:0], 4'(digit)};
      in_token = 1;
    end else if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
      if (in_token) begin
        if (count < 32) vec_tok[count] = value;
        count++;
        value = '0;
        in_token = 0;
      end
    end else begin
      return -1;
    end
  end
  if (in_token) begin
    if (count < 32) vec_tok[count] = value;
    count++;
  end
  return count;
endfunction

// MISMATCH REPORTS
function automatic void vec_report(string what, logic [79:0] expected, logic [79:0] got, bit is_uop);
  vec_errors++;
  if (vec_printed < 20) begin
    if (is_uop)
      $display("VECTOR MISMATCH cycle %0d %s expected %h got %h", vec_cycle, what, expected, got);
    else
      $display("VECTOR MISMATCH cycle %0d %s expected %0h got %0h", vec_cycle, what, expected, got);
  end
  vec_printed++;
  if (vec_printed == 20) $display("VECTOR further mismatches are counted, not printed");
endfunction

function automatic void vec_fail(string message);
  vec_errors++;
  $display("VECTOR ERROR cycle %0d %s", vec_cycle, message);
endfunction

// ONE CYCLE: drive at the falling edge, compare just before the next rising edge
task automatic vec_run_cycle();
  longint ones;
  @(negedge clk);
  rst_n = vec_in_rst_n;
  disp_valid = vec_in_valid;
  disp_uop = {vec_in_uop[3], vec_in_uop[2], vec_in_uop[1], vec_in_uop[0]};
  ld_valid = vec_in_ld_valid;
  ld_tag = vec_in_ld_tag;
  ld_cancel = vec_in_cancel;
  cpl_valid = vec_in_cpl_valid;
  cpl_tag = vec_in_cpl_tag;
  if (vec_compare_from < 0 && vec_in_rst_n == 1'b0) vec_compare_from = vec_cycle + 5;
  // verilator lint_off ZERODLY
  #(vec_period * 0.45);
  // verilator lint_on ZERODLY

  if (vec_compare_from >= 0 && vec_cycle >= vec_compare_from) begin
    ones = $countones(iss_valid);
    vec_issued += ones;
    if (vec_cycle >= vec_window_first && vec_cycle < vec_window_end) vec_window_count += ones;
    if (vec_stretch_end >= 0 && vec_stretch_loose) begin
      vec_stretch_count += ones;
    end else begin
      if (disp_ready !== vec_ex_ready) vec_report("disp_ready", 80'(vec_ex_ready), 80'(disp_ready), 0);
      for (int p = 0; p < 8; p++) begin
        if (iss_valid[p] !== vec_ex_valid[p] && iss_valid[p] === 1'b1)
          vec_report($sformatf("iss_valid[%0d] (%h)", p, iss_uop[80*p +: 80]), 80'(vec_ex_valid[p]),
                     80'(iss_valid[p]), 0);
        else if (iss_valid[p] !== vec_ex_valid[p])
          vec_report($sformatf("iss_valid[%0d]", p), 80'(vec_ex_valid[p]), 80'(iss_valid[p]), 0);
        else if (vec_ex_valid[p] && iss_uop[80*p +: 80] !== vec_ex_uop[p])
          vec_report($sformatf("iss_uop[%0d] (id %0h)", p, vec_ex_id[p]), vec_ex_uop[p], iss_uop[80*p +: 80], 1);
      end
      if (iss_shadow !== vec_ex_shadow) vec_report("iss_shadow", 80'(vec_ex_shadow), 80'(iss_shadow), 0);
    end
  end

  if (vec_stretch_end >= 0 && vec_cycle + 1 == vec_stretch_end) begin
    if (!vec_ctrl_done) vec_fail($sformatf("CTRL write of %0h not done within its stretch", vec_ctrl_value));
    if (vec_stretch_loose && vec_stretch_count != vec_stretch_expect)
      vec_fail($sformatf("%0d micro-ops issued in the CTRL stretch, expected %0d",
                         vec_stretch_count, vec_stretch_expect));
    vec_stretch_end = -1;
  end
  vec_cycle++;
endtask

// REPLAY OF ONE FILE
task automatic run_vectors(input string path, output int errors);
  int      fd;
  int      count;
  int      line_number;
  int      first;
  int      last;
  bit      have_inputs;
  bit      have_cycle;
  string   line;
  realtime start;

  vec_busy = 1;
  vec_cycle = 0;
  vec_issued = 0;
  vec_errors = 0;
  vec_printed = 0;
  vec_compare_from = -1;
  vec_window_first = 0;
  vec_window_end = 0;
  vec_window_count = 0;
  vec_stretch_end = -1;
  vec_ctrl_done = 1;
  vec_uops.delete();
  have_inputs = 0;
  have_cycle = 0;
  line_number = 0;

  fd = $fopen(path, "r");
  if (fd == 0) begin
    vec_fail({"cannot open ", path});
    errors = vec_errors;
    vec_busy = 0;
    return;
  end

  @(posedge clk);
  start = $realtime;
  @(posedge clk);
  vec_period = $realtime - start;

  while (!$feof(fd)) begin
    line = "";
    if ($fgets(line, fd) == 0) break;
    line_number++;
    if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") continue;
    case (line.getc(0))
      "W": begin
        if ($sscanf(line, "W %d %d", first, last) != 2) vec_fail($sformatf("line %0d unparsed", line_number));
        vec_window_first = first;
        vec_window_end = last;
      end
      "U": begin
        if (vec_split(line) != 2) vec_fail($sformatf("line %0d unparsed", line_number));
        else vec_uops[int'(vec_tok[0])] = vec_tok[1];
      end
      "I": begin
        if (vec_split(line) != 11) begin
          vec_fail($sformatf("line %0d unparsed", line_number));
        end else begin
          vec_in_rst_n = vec_tok[0][0];
          vec_in_valid = vec_tok[1][3:0];
          for (int k = 0; k < 4; k++) begin
            vec_in_uop[k] = '0;
            if (vec_in_valid[k]) begin
              if (vec_uops.exists(int'(vec_tok[2+k]))) vec_in_uop[k] = vec_uops[int'(vec_tok[2+k])];
              else vec_fail($sformatf("line %0d names an undefined micro-op", line_number));
            end
          end
          vec_in_ld_valid = vec_tok[6][1:0];
          vec_in_ld_tag = vec_tok[7][15:0];
          vec_in_cancel = vec_tok[8][0];
          vec_in_cpl_valid = vec_tok[9][1:0];
          vec_in_cpl_tag = vec_tok[10][15:0];
          have_inputs = 1;
        end
      end
      "O": begin
        count = vec_split(line);
        if (count < 3 || !have_inputs) begin
          vec_fail($sformatf("line %0d unparsed", line_number));
        end else begin
          int next;
          vec_ex_ready = vec_tok[0][0];
          vec_ex_valid = vec_tok[1][7:0];
          vec_ex_shadow = vec_tok[2][15:0];
          next = 3;
          for (int p = 0; p < 8; p++) begin
            vec_ex_uop[p] = '0;
            vec_ex_id[p] = 0;
            if (vec_ex_valid[p]) begin
              if (next < count && vec_uops.exists(int'(vec_tok[next]))) begin
                vec_ex_uop[p] = vec_uops[int'(vec_tok[next])];
                vec_ex_id[p] = int'(vec_tok[next]);
              end else begin
                vec_fail($sformatf("line %0d names an undefined micro-op", line_number));
              end
              next++;
            end
          end
          if (next != count) vec_fail($sformatf("line %0d has %0d ids for %0d ports", line_number, count - 3, next - 3));
          vec_run_cycle();
          have_inputs = 0;
          have_cycle = 1;
        end
      end
      "R": begin
        if (vec_split(line) != 1 || !have_cycle) vec_fail($sformatf("line %0d unparsed", line_number));
        else for (longint n = 0; n < longint'(vec_tok[0]); n++) vec_run_cycle();
      end
      "C", "K": begin
        count = vec_split(line);
        if (count != (line.getc(0) == "K" ? 3 : 2) || vec_stretch_end >= 0) begin
          vec_fail($sformatf("line %0d unparsed", line_number));
        end else begin
          vec_ctrl_value = vec_tok[0][31:0];
          vec_stretch_end = vec_cycle + int'(vec_tok[1]);
          vec_stretch_loose = line.getc(0) == "K";
          vec_stretch_expect = count == 3 ? longint'(vec_tok[2]) : 0;
          vec_stretch_count = 0;
          vec_ctrl_done = 0;
          fork
            begin
              reg_write_ctrl(vec_ctrl_value);
              vec_ctrl_done = 1;
            end
          join_none
        end
      end
      default: vec_fail($sformatf("line %0d unparsed", line_number));
    endcase
  end
  $fclose(fd);

  if (!have_cycle) vec_fail({"no cycles in ", path});
  if (vec_stretch_end >= 0) vec_fail("file ends inside a CTRL stretch");
  if (vec_compare_from < 0) vec_fail("file never resets the core");
  if (vec_window_end > vec_window_first) begin
    if (vec_cycle < vec_window_end) vec_fail("file ends before its steady window");
    $display("FIGURE uops_per_cycle %0.3f", real'(vec_window_count) / real'(vec_window_end - vec_window_first));
  end

  @(negedge clk);
  disp_valid = '0;
  ld_valid = '0;
  ld_cancel = 1'b0;
  cpl_valid = '0;
  errors = vec_errors;
  vec_busy = 0;
endtask
