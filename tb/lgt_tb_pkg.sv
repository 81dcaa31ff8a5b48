// ----------------------------------------------------------------------
// lgt_tb_pkg.sv    Testbench data, model and shared state
// ----------------------------------------------------------------------

package lgt_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------

  localparam int TOKENS     = 6;
  localparam int GROUPS     = 64;
  localparam int BEATS      = 32;
  localparam int ENTRIES    = 41;
  localparam int CASES      = 5;
  localparam int MAX_SETS   = 64;
  localparam int MAX_ROWS   = 2048;
  localparam int MAX_STEPS  = 256;
  localparam int RING       = 64;
  localparam int CREDITS    = 16;

  // Pipeline edges counted from the edge that accepts a row.
  localparam int READ_EDGE  = 2;

  // A chunk is written this many edges after its last beat.
  localparam int BUILD_EDGES = 48;

  // Core reset: edges from rst_n falling until the core is in reset,
  // and edges from rst_n rising until the synchronized reset is released.
  localparam int RESET_ASSERT_EDGES  = 2;
  localparam int RESET_RELEASE_EDGES = 4;

  localparam logic [31:0] ID_VALUE = 32'h4C47_5401;

  // --------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------

  string case_names [CASES] = '{"base", "short", "burst", "illegal", "saturate"};
  int case_first_set [CASES];
  int case_sets      [CASES];
  int case_illegal   [CASES];

  logic [383:0] act_mem [MAX_SETS * BEATS];
  logic [451:0] wc_mem  [MAX_ROWS];
  logic [99:0]  ps_mem  [MAX_ROWS];
  int set_first_row [MAX_SETS];
  int set_rows      [MAX_SETS];
  int loaded_sets;
  int loaded_rows;

  // Table words of every loaded chunk, by set, group and index
  logic [59:0] table_mem [MAX_SETS * GROUPS * ENTRIES];
  int          digits    [ENTRIES * 4];

  // Loop bounds are variables so that the simulator does not unroll the
  // model loops into every bound checker.
  int group_count = GROUPS;
  int entry_count = ENTRIES;
  int token_count = TOKENS;

  // Step n of a run serves set schedule[n] with chunk schedule[n].
  int schedule [MAX_STEPS];
  int schedule_length;

  // --------------------------------------------------------------------
  // Shared run state
  // --------------------------------------------------------------------

  int unsigned cycle;
  int unsigned epoch;
  int unsigned errors;
  bit          started;

  // Rows accepted, by acceptance edge
  int unsigned ring_edge  [RING];
  int unsigned ring_epoch [RING];
  bit          ring_live  [RING];
  int          ring_step  [RING];
  int          ring_row   [RING];
  bit          ring_last  [RING];
  logic [447:0] ring_codes [RING];

  // Table checkers found by their instance paths
  int ram_checkers [GROUPS];
  int table_checks;

  // Clock, scan and reset levels for the bound checkers. clock_level
  // follows clk in the same statement, and reset_low_edges counts the
  // edges at which rst_n was low, updated after each edge.
  // undefined_state runs from a rise of scan_en to the third edge of the
  // next core reset.
  bit          clock_level;
  bit          scan_level;
  bit          undefined_state;
  int unsigned reset_low_edges;

  // Clock gate checkers by kind, and the capture edge of each lane
  localparam int GATE_KINDS   = 5;
  localparam int GATE_TOP     = 0;
  localparam int GATE_CAPTURE = 1;
  localparam int GATE_STEP    = 2;
  localparam int GATE_ENTRY   = 3;
  localparam int GATE_SUM     = 4;
  int          gate_checkers [GATE_KINDS];
  int unsigned lane_capture_edge [string];
  int unsigned step_checks;
  int unsigned reset_checks;

  // ROWS counter deposit
  int          rows_preset_places;
  bit          rows_preset_due;
  logic [31:0] rows_preset_value;

  // --------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors == 40)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // --------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(ref int unsigned state, int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  // --------------------------------------------------------------------
  // Loading
  // --------------------------------------------------------------------

  function automatic void load_cases(string folder);
    int first_set;
    int first_row;
    logic [31:0] size [3];

    first_set = 0;
    first_row = 0;
    for (int c = 0; c < CASES; c++) begin
      size = '{default: 'x};
      $readmemh({folder, "/", case_names[c], "_size.hex"}, size);
      if ($isunknown(size[1]) || size[0] == 0 || first_set + size[0] > MAX_SETS || first_row + size[1] > MAX_ROWS) begin
        fail($sformatf("case %s: size file missing or too large", case_names[c]));
        continue;
      end
      case_first_set[c] = first_set;
      case_sets[c] = size[0];
      case_illegal[c] = size[2];
      $readmemh({folder, "/", case_names[c], "_act.hex"}, act_mem, first_set * BEATS, (first_set + size[0]) * BEATS - 1);
      $readmemh({folder, "/", case_names[c], "_wc.hex"}, wc_mem, first_row, first_row + size[1] - 1);
      $readmemh({folder, "/", case_names[c], "_ps.hex"}, ps_mem, first_row, first_row + size[1] - 1);
      for (int r = first_row; r < first_row + size[1]; r++) begin
        if (first_set >= MAX_SETS) break;
        if (set_rows[first_set] == 0)
          set_first_row[first_set] = r;
        set_rows[first_set]++;
        if (wc_mem[r][448] !== ps_mem[r][96])
          fail($sformatf("case %s row %0d: last flags differ", case_names[c], r - first_row));
        if (wc_mem[r][448] === 1'b1)
          first_set++;
      end
      if (first_set != case_first_set[c] + case_sets[c])
        fail($sformatf("case %s: %0d sets in the size file, %0d in the rows", case_names[c], case_sets[c], first_set - case_first_set[c]));
      first_row += size[1];
    end
    loaded_sets = first_set;
    loaded_rows = first_row;
  endfunction

  function automatic int set_of(string name, int index);
    for (int c = 0; c < CASES; c++)
      if (case_names[c] == name) begin
        if (index >= case_sets[c])
          fail($sformatf("case %s has no set %0d", name, index));
        return case_first_set[c] + index;
      end
    fail($sformatf("no case %s", name));
    return 0;
  endfunction

  function automatic void schedule_clear();
    schedule_length = 0;
  endfunction

  function automatic void schedule_add(string name, int first, int count);
    for (int i = 0; i < count; i++)
      if (schedule_length < MAX_STEPS) begin
        schedule[schedule_length] = set_of(name, first + i);
        schedule_length++;
      end
  endfunction

  function automatic int step_set(int step);
    return schedule[step];
  endfunction

  function automatic int step_rows(int step);
    return set_rows[schedule[step]];
  endfunction

  // --------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------

  // Balanced-ternary digits of +index, weight 27 first
  function automatic void build_digits();
    int value;
    int weight;
    int d;
    for (int j = 0; j < entry_count; j++) begin
      value = j;
      weight = 27;
      for (int i = 0; i < 4; i++) begin
        d = 0;
        if (value > (weight - 1) / 2)
          d = 1;
        else if (value < -((weight - 1) / 2))
          d = -1;
        value -= d * weight;
        weight /= 3;
        digits[4 * j + i] = d;
      end
    end
  endfunction

  function automatic int act_value(int set, int token, int element);
    logic [383:0] beat;
    beat = act_mem[set * BEATS + element / 8];
    return int'($signed(beat[64 * token + 8 * (element % 8) +: 8]));
  endfunction

  function automatic void build_tables();
    int total;
    logic [59:0] word;
    build_digits();
    for (int s = 0; s < loaded_sets; s++)
      for (int g = 0; g < group_count; g++)
        for (int j = 0; j < entry_count; j++) begin
          for (int t = 0; t < token_count; t++) begin
            total = 0;
            for (int i = 0; i < 4; i++)
              total += digits[4 * j + i] * act_value(s, t, 4 * g + i);
            word[10 * t +: 10] = 10'(total);
          end
          table_mem[(s * GROUPS + g) * ENTRIES + j] = word;
        end
  endfunction

  function automatic logic [63:0] table_word(int set, int group, int index);
    return {4'b0, table_mem[(set * GROUPS + group) * ENTRIES + index]};
  endfunction

  function automatic int table_entry(int set, int group, int index, int token);
    logic [59:0] word;
    word = table_mem[(set * GROUPS + group) * ENTRIES + index];
    return int'($signed(word[10 * token +: 10]));
  endfunction

  function automatic logic [6:0] code_of(logic [447:0] codes, int group);
    return codes[7 * group +: 7];
  endfunction

  function automatic logic [6:0] sanitized(logic [6:0] code);
    return (int'(code[5:0]) < ENTRIES) ? code : 7'd0;
  endfunction

  function automatic int illegal_count(logic [447:0] codes);
    int count;
    count = 0;
    for (int g = 0; g < group_count; g++)
      if (int'(codes[7 * g +: 6]) >= ENTRIES)
        count++;
    return count;
  endfunction

  function automatic logic [95:0] row_sums(int set, logic [447:0] codes);
    int total [TOKENS];
    logic [95:0] word;
    logic [6:0] code;
    int value;

    total = '{default: 0};
    for (int g = 0; g < group_count; g++) begin
      code = sanitized(code_of(codes, g));
      for (int t = 0; t < token_count; t++) begin
        value = table_entry(set, g, int'(code[5:0]), t);
        total[t] += code[6] ? -value : value;
      end
    end
    for (int t = 0; t < token_count; t++) begin
      if (total[t] > 32767)
        total[t] = 32767;
      if (total[t] < -32768)
        total[t] = -32768;
      word[16 * t +: 16] = 16'(total[t]);
    end
    return word;
  endfunction

  // Expected sums of the files against the model above
  function automatic void check_cases();
    build_tables();
    for (int s = 0; s < loaded_sets; s++)
      for (int r = set_first_row[s]; r < set_first_row[s] + set_rows[s]; r++)
        if (row_sums(s, wc_mem[r][447:0]) !== ps_mem[r][95:0])
          fail($sformatf("case file row %0d: expected sums %h, model gives %h", r, ps_mem[r][95:0], row_sums(s, wc_mem[r][447:0])));
  endfunction

  // --------------------------------------------------------------------
  // Table checker placement
  // --------------------------------------------------------------------

  // The partition instance names and the first generate index below them
  // identify an SRAM. Only these functions depend on the RTL's hierarchy.
  // They read the instance path, which survives the flattening of a
  // mutant build, where every other internal name is lost.
  localparam string PARTITION_PREFIX = "u_part_";

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // Position 0 to 3 of the partition that holds a path, or -1
  function automatic int part_position(string path);
    int at;
    at = find(path, PARTITION_PREFIX);
    if (at < 0 || at + PARTITION_PREFIX.len() + 1 >= path.len())
      return -1;
    at += PARTITION_PREFIX.len();
    if ((path[at] != "w" && path[at] != "e") || path[at + 1] < "0" || path[at + 1] > "3")
      return -1;
    return int'(path[at + 1]) - int'("0");
  endfunction

  function automatic int gate_kind(string path);
    if (part_position(path) < 0)
      return GATE_TOP;
    if (find(path, "u_capture_gate") >= 0)
      return GATE_CAPTURE;
    if (find(path, "u_step_gate") >= 0)
      return GATE_STEP;
    if (find(path, "u_entry_gate") >= 0)
      return GATE_ENTRY;
    if (find(path, "u_sum_gate") >= 0)
      return GATE_SUM;
    return -1;
  endfunction

  // Lane part of a capture or step gate path, shared by both gates
  function automatic string lane_of(string path);
    int at;
    at = find(path, "u_capture_gate");
    if (at < 0)
      at = find(path, "u_step_gate");
    return (at < 0) ? path : path.substr(0, at - 1);
  endfunction

  function automatic int ram_group(string path);
    int at;
    int side;
    int position;
    int engine;
    int i;

    at = -1;
    for (i = 0; i + PARTITION_PREFIX.len() + 2 <= path.len(); i++)
      if (path.substr(i, i + PARTITION_PREFIX.len() - 1) == PARTITION_PREFIX) begin
        at = i + PARTITION_PREFIX.len();
        break;
      end
    if (at < 0)
      return -1;
    if (path[at] == "w")
      side = 0;
    else if (path[at] == "e")
      side = 1;
    else
      return -1;
    if (path[at + 1] < "0" || path[at + 1] > "3")
      return -1;
    position = int'(path[at + 1]) - int'("0");

    engine = -1;
    for (i = at + 2; i < path.len(); i++)
      if (path[i] == "[") begin
        engine = 0;
        i++;
        while (i < path.len() && path[i] >= "0" && path[i] <= "9") begin
          engine = 10 * engine + int'(path[i]) - int'("0");
          i++;
        end
        break;
      end
    if (engine < 0 || engine > 7)
      return -1;
    return 2 * (8 * position + engine) + side;
  endfunction

endpackage
