  // test cases of the reference model
  localparam int PARAM_RATE = 0;
  localparam int PARAM_DESKEW = 1;
  localparam int PARAM_HOLD = 2;
  localparam int PARAM_SYNC_LINE = 3;
  localparam int PARAM_LINES = 4;
  localparam int PARAM_WORDS = 5;
  localparam int PARAM_ARM = 6;
  localparam int PARAM_ARM_CYCLE = 7;
  localparam int PARAM_ARM_CONFIG = 8;
  localparam int PARAM_ARM_BANK = 9;
  localparam int PARAM_LOCK_COUNT = 10;
  localparam int PARAM_FAIL_LIMIT = 11;
  localparam int PARAM_TABLE_ROWS = 12;

  logic [31:0] case_params [16];
  logic [71:0] case_tables [256];
  logic [63:0] case_status [NUM_LANES];
  string case_folder = "tests/cases";

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic case_load(input string name, output bit loaded);
    string folder;
    void'($value$plusargs("cases=%s", case_folder));
    folder = {case_folder, "/", name, "/"};
    case_name = name;
    stream_name = name;
    loaded = 0;
    expect_clear();
    foreach (case_params[i]) begin
      case_params[i] = '0;
    end
    foreach (case_tables[i]) begin
      case_tables[i] = '0;
    end
    if (!file_present({folder, "params.hex"})) begin
      fail($sformatf("test case %s is missing (no %sparams.hex)", name, folder));
      return;
    end
    $readmemh({folder, "params.hex"}, case_params);
    line_total = int'(case_params[PARAM_LINES]);
    expect_total = int'(case_params[PARAM_WORDS]);
    sync_line = int'(case_params[PARAM_SYNC_LINE]);
    if (line_total > LINE_MAX || expect_total > EXPECT_MAX || case_params[PARAM_TABLE_ROWS] > 256) begin
      fail($sformatf("test case %s holds %0d lines and %0d words, over the bench's %0d and %0d", name, line_total,
                     expect_total, LINE_MAX, EXPECT_MAX));
      return;
    end
    $readmemh({folder, "phy_data.hex"}, phy_line, 0, line_total - 1);
    $readmemh({folder, "phy_valid.hex"}, phy_line_valid, 0, line_total - 1);
    $readmemh({folder, "expected.hex"}, expect_word, 0, expect_total - 1);
    $readmemh({folder, "expected_slots.hex"}, expect_slot, 0, expect_total - 1);
    $readmemh({folder, "expected_mask.hex"}, expect_mask, 0, expect_total - 1);
    $readmemh({folder, "status.hex"}, case_status);
    if (case_params[PARAM_TABLE_ROWS] != 0) begin
      $readmemh({folder, "tables.hex"}, case_tables, 0, int'(case_params[PARAM_TABLE_ROWS]) - 1);
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      status_value[lane] = case_status[lane][31:0];
      status_mask[lane] = case_status[lane][63:32];
    end
    $display("case %s: %0d lines, %0d words, rate %0d, deskew %0d, hold %0d, sync line %0d%s", name, line_total,
             expect_total, case_params[PARAM_RATE], case_params[PARAM_DESKEW], case_params[PARAM_HOLD], sync_line,
             case_params[PARAM_ARM] != 0 ? $sformatf(", switch to config %0d at S = %0d", case_params[PARAM_ARM_CONFIG],
                                                     case_params[PARAM_ARM_CYCLE]) : "");
    loaded = 1;
  endtask

  // case run
  bit case_pending;
  string case_request;
  int case_window;

  task automatic case_run(input string name, input int window_periods);
    case_request = name;
    case_window = window_periods;
    case_pending = 1'b1;
    wait (!case_pending);
  endtask

  always begin
    wait (case_pending);
    case_body(case_request, case_window);
    case_pending = 1'b0;
  end

  task automatic case_body(input string name, input int window_periods);
    bit loaded;
    int data_reads;

    case_load(name, loaded);
    if (!loaded) begin
      return;
    end
    stream_setup(case_params[PARAM_RATE][0], int'(case_params[PARAM_DESKEW]), int'(case_params[PARAM_HOLD]),
                 int'(case_params[PARAM_LOCK_COUNT]), int'(case_params[PARAM_FAIL_LIMIT]));
    for (int i = 0; i < int'(case_params[PARAM_TABLE_ROWS]); i++) begin
      table_write(case_tables[i][71], case_tables[i][70:64], case_tables[i][63:0]);
    end
    links_release();
    stream_plan(24);

    // configurations in use
    segments_clear();
    if (case_params[PARAM_ARM] != 0) begin
      int switch_read;
      switch_read = switch_read_at(int'(case_params[PARAM_ARM_CYCLE]));
      if (switch_read < 0) begin
        fail($sformatf("case %s: S = %0d is not the cycle in which a phase-0 data read stands in the crossbar input register (read cycle + 3)",
                       name, case_params[PARAM_ARM_CYCLE]));
        switch_read = first_switch_read(int'(case_params[PARAM_ARM_CYCLE]) - read_count(0) - SELECT_AFTER_READ);
      end
      segment_add(data_index(switch_read), int'(case_params[PARAM_ARM_CONFIG]));
    end
    expect_schedule(1'b1);
    data_reads = stream_read(SLOTS * expect_total - 1) + 1;
    if (window_periods > 0) begin
      window_plan(window_periods, segment_total > 1 ? segment_start[1] : 0);
    end

    stream_go();
    if (case_params[PARAM_ARM] != 0) begin
      arm_switch(int'(case_params[PARAM_ARM_CYCLE]), int'(case_params[PARAM_ARM_CONFIG]), case_params[PARAM_ARM_BANK][0]);
    end
    status_snapshot(stream_end_count(data_reads));
    wait_expected();
    stream_report();
    if (case_params[PARAM_ARM] != 0) begin
      switch_check(int'(case_params[PARAM_ARM_CONFIG]), case_params[PARAM_ARM_BANK][0]);
    end
    score_on = 1'b0;
  endtask
