// Self-checking top-level testbench of mcg_top, fed by the files that tb/gen_cases.py writes
`timescale 1ns / 1ps

module mcg_tb;

  // sizes
  localparam int JOB_ENTRIES = 4096;
  localparam int EXPECT_ENTRIES = 8192;
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_RECORD_WORDS = 2056;
  localparam int TABLE_ENTRIES = 128;
  localparam int CLEAR_CYCLES = 256;
  localparam int MAX_ERRORS = 30;

  // file headers
  localparam logic [7:0] HEADER_TAG = 8'hFE;
  localparam logic [7:0] COUNTS_TAG = 8'hFD;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_JOBS_DONE = 12'h010;
  localparam logic [11:0] REG_ERRORS = 12'h014;
  localparam logic [11:0] REG_LAST_ERROR = 12'h018;
  localparam logic [11:0] REG_STEP_COUNT = 12'h01C;
  localparam logic [11:0] REG_UPDATES = 12'h020;
  localparam logic [11:0] REG_TABLE = 12'h800;
  localparam logic [11:0] REG_UNMAPPED = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4D434701;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // record kinds
  localparam logic [3:0] KIND_DONE = 4'd1;
  localparam logic [3:0] KIND_ERROR = 4'd2;
  localparam logic [3:0] KIND_DRAIN = 4'd3;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_clk_en = 1'b0;
  logic axi_rst_n = 1'b0;
  logic job_valid = 1'b0;
  logic job_ready;
  logic job_last = 1'b0;
  logic [127:0] job_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic res_last;
  logic [63:0] res_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  mcg_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk_en    (axi_clk_en),
    .axi_rst_n     (axi_rst_n),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_last      (job_last),
    .job_data      (job_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name;
  real period_ns = 1.25;
  real drive_delay = 0.15;
  int unsigned seed = 1;
  longint unsigned watchdog_cycles = 200000;
  longint unsigned cycle = 0;
  int error_count = 0;
  bit finished = 1'b0;
  bit monitors_on = 1'b0;
  int fma_pipes = 0;

  // reset windows
  bit core_reset_window = 1'b0;
  int core_release_cycles = 0;
  int core_window_axi_edges = 0;
  bit axi_reset_window = 1'b0;
  longint unsigned core_release_cycle = 0;
  longint unsigned core_reset_edge = 0;
  longint unsigned axi_reset_edge = 0;

  // traffic shape
  int job_gap_percent = 20;
  int job_gap_longest = 4;
  int res_ready_percent = 80;
  int axi_gap_percent = 30;
  int axi_gap_longest = 3;
  int axi_ready_percent = 70;

  // Each channel draws from its own generator, so that one channel's
  // traffic does not change another's when a run is edited.
  int unsigned job_random;
  int unsigned res_random;
  int unsigned write_random;
  int unsigned read_random;

  function automatic int unsigned step_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return (step_random(state) % 100) < percent;
  endfunction

  function automatic int gap(ref int unsigned state, input int percent, input int longest);
    if (!chance(state, percent)) begin
      return 0;
    end
    return 1 + int'(step_random(state) % longest);
  endfunction

  // verdict
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("%0s: %0d errors, %0d core cycles", test_name, error_count, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %0s", cycle, message);
    end
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    drive_delay = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The fabric's AXI phase: axi_clk rises at the end of every core cycle
  // in which axi_clk_en is high.
  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      axi_clk_en = ~axi_clk_en;
    end
  end

  // Whether the latest core edge was also an AXI edge
  bit axi_edge_now = 1'b0;

  always @(posedge clk) begin
    axi_edge_now = axi_clk_en;
  end

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Inputs change a little after each rising edge, and outputs are read on
  // the falling edge, so neither side races the design's own edges. A
  // handshake at an edge that samples rst_n low moves nothing.
  task automatic core_cycle();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) begin
      core_cycle();
    end
  endtask

  task automatic axi_sample();
    do begin
      @(negedge clk);
    end while (axi_clk_en !== 1'b1);
  endtask

  task automatic axi_drive();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic axi_cycle();
    axi_sample();
    axi_drive();
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) begin
      axi_cycle();
    end
  endtask

  task automatic axi_align();
    if (!axi_edge_now) begin
      axi_cycle();
    end
  endtask

  // input files

  logic [135:0] job_memory [JOB_ENTRIES];
  logic [71:0] expect_memory [EXPECT_ENTRIES];
  logic [63:0] table_memory [TABLE_ENTRIES];
  int job_entries;
  int expect_entries;
  longint unsigned expect_steps;
  longint unsigned expect_updates;

  int record_count;
  int record_first [MAX_RECORDS];
  int record_length [MAX_RECORDS];
  int record_phase [MAX_RECORDS];
  int record_segment [MAX_RECORDS];
  bit record_matched [MAX_RECORDS];

  task automatic read_jobs(input string path);
    for (int i = 0; i < JOB_ENTRIES; i++) begin
      job_memory[i] = '0;
    end
    $readmemh(path, job_memory);
    if (job_memory[0][135:128] !== HEADER_TAG) begin
      fail($sformatf("cannot read descriptors from %0s", path));
      finish_run();
    end
    job_entries = int'(job_memory[0][31:0]);
  endtask

  task automatic read_expectations(input string path);
    int phase;
    int segment;
    int entry;
    for (int i = 0; i < EXPECT_ENTRIES; i++) begin
      expect_memory[i] = '0;
    end
    $readmemh(path, expect_memory);
    if (expect_memory[0][71:64] !== HEADER_TAG || expect_memory[1][71:64] !== COUNTS_TAG) begin
      fail($sformatf("cannot read expected records from %0s", path));
      finish_run();
    end
    expect_entries = int'(expect_memory[0][31:0]);
    expect_steps = longint'(expect_memory[1][63:32]);
    expect_updates = longint'(expect_memory[1][31:0]);

    // split into records and count drains within each phase
    record_count = 0;
    phase = -1;
    segment = 0;
    entry = 2;
    while (entry < expect_entries + 2) begin
      if (int'(expect_memory[entry][71:68]) != phase) begin
        phase = int'(expect_memory[entry][71:68]);
        segment = 0;
      end
      record_first[record_count] = entry;
      record_phase[record_count] = phase;
      record_segment[record_count] = segment;
      record_matched[record_count] = 1'b0;
      while (!expect_memory[entry][64] && entry < expect_entries + 1) begin
        entry++;
      end
      record_length[record_count] = entry - record_first[record_count] + 1;
      if (expect_memory[record_first[record_count]][3:0] == KIND_DRAIN) begin
        segment++;
      end
      record_count++;
      entry++;
    end
  endtask

  task automatic read_table(input string path);
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      table_memory[i] = 'x;
    end
    $readmemh(path, table_memory);
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if ($isunknown(table_memory[i]) || (i < 120 && table_memory[i] == '0)) begin
        fail($sformatf("cannot read the inverse-CDF table from %0s (entry %0d)", path, i));
        finish_run();
      end
    end
  endtask

  function automatic logic [63:0] expected_word(input int record, input int index);
    return expect_memory[record_first[record] + index][63:0];
  endfunction

  function automatic logic [3:0] expected_kind(input int record);
    logic [63:0] word;
    word = expected_word(record, 0);
    return word[3:0];
  endfunction

  function automatic int phase_records(input int phase, input logic [3:0] kind);
    int total;
    total = 0;
    for (int i = 0; i < record_count; i++) begin
      if (record_phase[i] == phase && expected_kind(i) == kind) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic int last_phase();
    int phase;
    phase = 0;
    for (int i = 0; i < record_count; i++) begin
      if (record_phase[i] > phase) begin
        phase = record_phase[i];
      end
    end
    return phase;
  endfunction

  // descriptor driver

  int job_index = 1;
  int job_phase = 0;
  int job_allowed = 0;
  int job_sent = 0;
  int job_words = 0;
  int job_wait = 0;
  int job_restart = -1;
  longint unsigned job_first_handover = 0;

  function automatic int phase_start(input int phase);
    for (int i = 1; i <= job_entries; i++) begin
      if (int'(job_memory[i][135:132]) == phase) begin
        return i;
      end
    end
    return job_entries + 1;
  endfunction

  function automatic int phase_packets(input int phase);
    int total;
    total = 0;
    for (int i = 1; i <= job_entries; i++) begin
      if (int'(job_memory[i][135:132]) == phase && job_memory[i][128]) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic bit job_word_ready();
    return job_index <= job_entries
        && int'(job_memory[job_index][135:132]) == job_phase
        && job_sent < job_allowed;
  endfunction

  task automatic present_job_word();
    job_valid = 1'b1;
    job_data = job_memory[job_index][127:0];
    job_last = job_memory[job_index][128];
  endtask

  initial begin
    bit fire;
    forever begin
      @(negedge clk);
      fire = job_valid && job_ready === 1'b1 && rst_n;
      core_cycle();
      if (fire) begin
        if (job_words == 0) begin
          job_first_handover = cycle;
        end
        job_words++;
        if (job_last) begin
          job_sent++;
        end
        job_index++;
        job_valid = 1'b0;
        job_wait = gap(job_random, job_gap_percent, job_gap_longest);
      end

      // A core reset drops a partly received descriptor, so the next phase
      // starts from its first word and is offered at once.
      if (job_restart >= 0) begin
        job_phase = job_restart;
        job_index = phase_start(job_restart);
        job_sent = 0;
        job_words = 0;
        job_restart = -1;
        job_valid = 1'b0;
        job_wait = 0;
      end

      if (!job_valid && job_word_ready()) begin
        if (job_wait > 0) begin
          job_wait--;
        end else begin
          present_job_word();
        end
      end
      if (!job_valid) begin
        job_data = {4{step_random(job_random)}};
        job_last = step_random(job_random) % 2;
      end
    end
  end

  task automatic allow_packets(input int count);
    job_allowed = count;
  endtask

  task automatic wait_packets(input int count);
    while (job_sent < count) begin
      core_cycle();
    end
  endtask

  // result collection and checking

  int check_phase = 0;
  bit check_loose = 1'b0;
  int check_segment = 0;
  int records_seen = 0;
  int done_seen = 0;
  int error_seen = 0;
  logic [63:0] received [MAX_RECORD_WORDS];
  int received_length = 0;

  task automatic start_phase(input int phase, input bit loose);
    check_phase = phase;
    check_loose = loose;
    check_segment = 0;
    received_length = 0;
    done_seen = 0;
    error_seen = 0;
  endtask

  function automatic bit phase_complete();
    for (int i = 0; i < record_count; i++) begin
      if (record_phase[i] == check_phase && !record_matched[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string describe(input int record);
    return $sformatf("record %0d (phase %0d, after %0d drains, word %016h)", record,
                     record_phase[record], record_segment[record], expected_word(record, 0));
  endfunction

  // Lane that a job's done record must name, by tag, where the run makes it certain
  int expected_lane [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      expected_lane[i] = -1;
    end
  end

  function automatic bit same_job(input int record, input logic [63:0] head);
    logic [63:0] word;
    word = expected_word(record, 0);
    return word[23:8] == head[23:8];
  endfunction

  task automatic check_done(input logic [63:0] head);
    int match;
    match = -1;
    if (received_length != 1) begin
      fail($sformatf("done record %016h has %0d words", head, received_length));
    end
    if (head[63:26] != '0) begin
      fail($sformatf("done record %016h has reserved bits set", head));
    end
    if (expected_lane[head[15:8]] >= 0 && int'(head[25:24]) != expected_lane[head[15:8]]) begin
      fail($sformatf("done record %016h names lane %0d, expected lane %0d", head, head[25:24],
                     expected_lane[head[15:8]]));
    end
    for (int i = 0; i < record_count && match < 0; i++) begin
      if (record_phase[i] == check_phase && !record_matched[i] && expected_kind(i) == KIND_DONE
          && (check_loose || record_segment[i] == check_segment)
          && same_job(i, head)) begin
        match = i;
      end
    end
    if (match >= 0) begin
      record_matched[match] = 1'b1;
      done_seen++;
      return;
    end
    for (int i = 0; i < record_count; i++) begin
      if (record_phase[i] == check_phase && expected_kind(i) == KIND_DONE && same_job(i, head)) begin
        fail($sformatf("done record %016h arrived after %0d drain headers, expected as %0s%0s",
                       head, check_segment, describe(i), record_matched[i] ? " (already received)" : ""));
        return;
      end
    end
    fail($sformatf("unexpected done record %016h (tag %0d, position %0d)", head, head[15:8], head[23:16]));
  endtask

  task automatic check_error(input logic [63:0] head);
    int match;
    match = -1;
    for (int i = 0; i < record_count && match < 0; i++) begin
      if (record_phase[i] == check_phase && !record_matched[i] && expected_kind(i) == KIND_ERROR
          && (!check_loose || expected_word(i, 0) == head)) begin
        match = i;
      end
    end
    if (match < 0) begin
      fail($sformatf("unexpected error record %016h", head));
      return;
    end
    record_matched[match] = 1'b1;
    error_seen++;
    if (received_length != 1 || head !== expected_word(match, 0)) begin
      fail($sformatf("error record: expected %016h, got %016h (%0d words)", expected_word(match, 0), head,
                     received_length));
    end
    if (!check_loose && record_segment[match] != check_segment) begin
      fail($sformatf("error record %016h arrived after %0d drain headers, expected after %0d", head,
                     check_segment, record_segment[match]));
    end
  endtask

  task automatic check_drain(input logic [63:0] head);
    int match;
    int mismatches;
    logic [63:0] expected;
    match = -1;
    if (check_loose) begin
      fail($sformatf("drain record %016h in a phase cut by a reset", head));
      return;
    end
    for (int i = 0; i < record_count && match < 0; i++) begin
      if (record_phase[i] == check_phase && !record_matched[i] && expected_kind(i) == KIND_DRAIN) begin
        match = i;
      end
    end
    if (match < 0) begin
      fail($sformatf("unexpected drain record %016h with %0d words", head, received_length));
      return;
    end

    // the fence: every record of an earlier descriptor comes first
    for (int i = 0; i < record_count; i++) begin
      if (record_phase[i] == check_phase && record_segment[i] == check_segment && !record_matched[i]
          && i != match && expected_kind(i) != KIND_DRAIN) begin
        fail($sformatf("drain header %016h arrived before %0s", head, describe(i)));
      end
    end

    record_matched[match] = 1'b1;
    check_segment++;
    if (head !== expected_word(match, 0)) begin
      fail($sformatf("drain header: expected %016h, got %016h", expected_word(match, 0), head));
    end
    if (received_length != record_length[match]) begin
      fail($sformatf("drain %016h: expected %0d words, got %0d", head, record_length[match], received_length));
    end
    mismatches = 0;
    for (int j = 1; j < received_length && j < record_length[match]; j++) begin
      expected = expected_word(match, j);
      if (received[j] !== expected) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("drain %016h word %0d (position %0d, Greek %0d): expected %016h, got %016h",
                         head, j, int'(head[23:16]) + (j - 1) / 8, (j - 1) % 8, expected, received[j]));
        end
      end
    end
    if (mismatches > 8) begin
      fail($sformatf("drain %016h: %0d words differ in all", head, mismatches));
    end
  endtask

  task automatic check_record();
    logic [63:0] head;
    head = received[0];
    records_seen++;
    if (head[7:4] != 4'd0) begin
      fail($sformatf("record %016h has bits 7:4 set", head));
    end
    case (head[3:0])
      KIND_DONE: check_done(head);
      KIND_ERROR: check_error(head);
      KIND_DRAIN: check_drain(head);
      default: fail($sformatf("record of unknown kind: %016h", head));
    endcase
  endtask

  // result sink
  initial begin
    bit fire;
    bit held;
    logic [64:0] held_word;
    held = 1'b0;
    forever begin
      @(negedge clk);
      fire = res_valid === 1'b1 && res_ready && rst_n;
      if (held && !core_reset_window && (res_valid !== 1'b1 || {res_last, res_data} !== held_word)) begin
        fail($sformatf("result word %h withdrawn or changed before it was accepted", held_word));
      end
      held = res_valid === 1'b1 && !res_ready;
      held_word = {res_last, res_data};
      if (fire) begin
        if (received_length < MAX_RECORD_WORDS) begin
          received[received_length] = res_data;
          received_length++;
        end
        if (res_last === 1'b1) begin
          check_record();
          received_length = 0;
        end else if (res_last !== 1'b0) begin
          fail("res_last unknown on an accepted word");
        end
      end
      core_cycle();
      res_ready = chance(res_random, res_ready_percent);
    end
  end

  task automatic wait_phase_complete();
    while (!phase_complete()) begin
      core_cycle();
    end
  endtask

  // After the last record, no further record may appear.
  task automatic wait_quiet(input int cycles);
    int seen;
    seen = records_seen;
    core_cycles(cycles);
    if (records_seen != seen || received_length != 0) begin
      fail("records arrived after every expected record");
    end
  endtask

  // reset monitors

  // The windows follow the design's edges: a window opens with the first
  // edge that samples its reset low. Core outputs must be low in the cycle
  // after that edge and until the bank clear has had its 256 cycles. The AXI
  // readies are given one AXI edge to see the core reset, which is why its
  // minimum length is four core cycles.

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!core_reset_window || core_release_cycles != 0) begin
        core_reset_edge <= cycle + 1;
      end
      if (!core_reset_window) begin
        core_window_axi_edges <= 0;
      end else if (axi_clk_en) begin
        core_window_axi_edges <= core_window_axi_edges + 1;
      end
      core_reset_window <= 1'b1;
      core_release_cycles <= 0;
    end else if (core_reset_window) begin
      if (core_release_cycles == 0) begin
        core_release_cycle <= cycle;
      end
      if (core_release_cycles == CLEAR_CYCLES) begin
        core_reset_window <= 1'b0;
      end
      core_release_cycles <= core_release_cycles + 1;
      if (axi_clk_en) begin
        core_window_axi_edges <= core_window_axi_edges + 1;
      end
    end
    if (axi_clk_en) begin
      axi_reset_window <= !axi_rst_n;
      if (!axi_rst_n && !axi_reset_window) begin
        axi_reset_edge <= cycle + 1;
      end
    end
  end

  always @(negedge clk) begin
    if (monitors_on) begin
      if (core_reset_window) begin
        if (job_ready !== 1'b0 || res_valid !== 1'b0) begin
          fail($sformatf("job_ready %b res_valid %b in core cycle %0d of the core reset (%0d after it ended)",
                         job_ready, res_valid, cycle - core_reset_edge + 1,
                         core_release_cycles == 0 ? 0 : cycle - core_release_cycle));
        end
        if (core_window_axi_edges >= 2 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0
                                           || s_axi_arready !== 1'b0)) begin
          fail($sformatf("awready %b wready %b arready %b in core cycle %0d of the core reset (%0d after it ended)",
                         s_axi_awready, s_axi_wready, s_axi_arready, cycle - core_reset_edge + 1,
                         core_release_cycles == 0 ? 0 : cycle - core_release_cycle));
        end
      end else begin
        if ($isunknown(job_ready) || $isunknown(res_valid)) begin
          fail("job_ready or res_valid unknown after reset");
        end
        if (res_valid === 1'b1 && $isunknown({res_last, res_data})) begin
          fail("result word unknown while res_valid is high");
        end
      end
      if (axi_reset_window) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
          fail($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b in core cycle %0d of the AXI reset",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                         cycle - axi_reset_edge + 1));
        end
      end else if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail("an AXI ready or valid unknown after reset");
      end
    end
  end

  // AXI4-Lite master

  bit write_active = 1'b0;
  bit read_active = 1'b0;
  bit axi_master_reset = 1'b0;
  longint unsigned ar_fire_cycle = 0;
  longint unsigned r_fire_cycle = 0;
  longint unsigned aw_fire_cycle = 0;
  longint unsigned b_fire_cycle = 0;
  longint unsigned w_fire_cycle = 0;
  longint unsigned r_raised_cycle = 0;
  longint unsigned b_raised_cycle = 0;
  bit ar_fired = 1'b0;
  bit w_both_fired = 1'b0;

  // A response with no request behind it
  always @(negedge clk) begin
    if (monitors_on && axi_clk_en && !axi_reset_window && !axi_master_reset) begin
      if (s_axi_bvalid === 1'b1 && !write_active) begin
        fail("write response with no write outstanding");
      end
      if (s_axi_rvalid === 1'b1 && !read_active) begin
        fail("read response with no read outstanding");
      end
    end
  end

  // Call at an AXI drive point, which every AXI wait below ends on.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit abandoned);
    int aw_wait;
    int w_wait;
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit b_held;
    logic [1:0] b_held_resp;
    aw_wait = gap(write_random, axi_gap_percent, axi_gap_longest);
    w_wait = gap(write_random, axi_gap_percent, axi_gap_longest);
    aw_done = 1'b0;
    w_done = 1'b0;
    b_held = 1'b0;
    abandoned = 1'b0;
    response = 2'bxx;
    write_active = 1'b1;
    forever begin
      if (!aw_done && !s_axi_awvalid) begin
        if (aw_wait == 0) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = address;
        end else begin
          aw_wait--;
        end
      end
      if (!w_done && !s_axi_wvalid) begin
        if (w_wait == 0) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = data;
          s_axi_wstrb = strobe;
        end else begin
          w_wait--;
        end
      end
      s_axi_bready = chance(write_random, axi_ready_percent);

      axi_sample();
      if (axi_master_reset) begin
        axi_drive();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        abandoned = 1'b1;
        write_active = 1'b0;
        return;
      end
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      b_fire = s_axi_bvalid === 1'b1 && s_axi_bready;
      if (s_axi_bvalid === 1'b1 && !(aw_done && w_done)) begin
        fail($sformatf("write response to %03h before its address and data were accepted", address));
      end
      if (b_held && !axi_reset_window && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_resp)) begin
        fail($sformatf("write response to %03h withdrawn or changed before it was accepted", address));
      end
      if (s_axi_bvalid === 1'b1 && !b_held) begin
        b_raised_cycle = cycle;
      end
      b_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
      b_held_resp = s_axi_bresp;
      if (b_fire) begin
        response = s_axi_bresp;
      end

      axi_drive();
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = step_random(write_random);
        aw_done = 1'b1;
        aw_fire_cycle = cycle;
      end
      if (w_fire) begin
        // The data lines take the complement of the word just written, so a register that went
        // on loading them would end up with the wrong value.
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~data;
        w_done = 1'b1;
        w_fire_cycle = cycle;
      end
      if (aw_done && w_done) begin
        w_both_fired = 1'b1;
      end
      if (b_fire) begin
        s_axi_bready = 1'b0;
        b_fire_cycle = cycle;
        write_active = 1'b0;
        return;
      end
      if (axi_master_reset) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        abandoned = 1'b1;
        write_active = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit abandoned);
    int ar_wait;
    bit ar_done;
    bit ar_fire;
    bit r_fire;
    bit r_held;
    logic [33:0] r_held_word;
    ar_wait = gap(read_random, axi_gap_percent, axi_gap_longest);
    ar_done = 1'b0;
    r_held = 1'b0;
    abandoned = 1'b0;
    response = 2'bxx;
    data = 'x;
    read_active = 1'b1;
    forever begin
      if (!ar_done && !s_axi_arvalid) begin
        if (ar_wait == 0) begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = address;
        end else begin
          ar_wait--;
        end
      end
      s_axi_rready = chance(read_random, axi_ready_percent);

      axi_sample();
      if (axi_master_reset) begin
        axi_drive();
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        abandoned = 1'b1;
        read_active = 1'b0;
        return;
      end
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      r_fire = s_axi_rvalid === 1'b1 && s_axi_rready;
      if (s_axi_rvalid === 1'b1 && !ar_done) begin
        fail($sformatf("read response to %03h before its address was accepted", address));
      end
      if (r_held && !axi_reset_window && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held_word)) begin
        fail($sformatf("read response to %03h withdrawn or changed before it was accepted", address));
      end
      if (s_axi_rvalid === 1'b1 && !r_held) begin
        r_raised_cycle = cycle;
      end
      r_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
      r_held_word = {s_axi_rresp, s_axi_rdata};
      if (r_fire) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
      end

      axi_drive();
      if (ar_fire) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = step_random(read_random);
        ar_done = 1'b1;
        ar_fired = 1'b1;
        ar_fire_cycle = cycle;
      end
      if (r_fire) begin
        s_axi_rready = 1'b0;
        r_fire_cycle = cycle;
        read_active = 1'b0;
        return;
      end
      if (axi_master_reset) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        abandoned = 1'b1;
        read_active = 1'b0;
        return;
      end
    end
  endtask

  // register access that must succeed
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit abandoned;
    axi_align();
    axi_read(address, data, response, abandoned);
    if (response !== RESP_OKAY) begin
      fail($sformatf("read of %03h returned response %0d", address, response));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit abandoned;
    axi_align();
    axi_write(address, data, 4'hF, response, abandoned);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write of %08h to %03h returned response %0d", data, address, response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) begin
      fail($sformatf("%0s: expected %08h, got %08h", name, value, data));
    end
  endtask

  task automatic expect_write_error(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    input string name);
    logic [1:0] response;
    bit abandoned;
    axi_align();
    axi_write(address, data, strobe, response, abandoned);
    if (response !== RESP_SLVERR) begin
      fail($sformatf("%0s: write of %08h to %03h returned %0d, expected SLVERR", name, data, address, response));
    end
  endtask

  task automatic expect_read_error(input logic [11:0] address, input string name);
    logic [31:0] data;
    logic [1:0] response;
    bit abandoned;
    axi_align();
    axi_read(address, data, response, abandoned);
    if (response !== RESP_SLVERR) begin
      fail($sformatf("%0s: read of %03h returned %0d, expected SLVERR", name, address, response));
    end
  endtask

  // common sequences

  task automatic power_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_master_reset = 1'b1;
    core_cycles(8);
    monitors_on = 1'b1;
    core_cycles(8);
    axi_align();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_master_reset = 1'b0;
    axi_cycle();
    wait_clear();
  endtask

  task automatic wait_clear();
    while (core_reset_window) begin
      core_cycle();
    end
  endtask

  // A read and a write that overlap, each accepted one AXI cycle after the other, so that the
  // second waits for the first in the register file with other values on its address and data
  // lines.
  task automatic check_overlap(input bit read_first);
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_abandoned;
    bit write_abandoned;
    int saved_gap;
    int saved_ready;
    saved_gap = axi_gap_percent;
    saved_ready = axi_ready_percent;
    axi_gap_percent = 0;
    axi_ready_percent = 100;
    axi_align();
    fork
      begin
        if (!read_first) begin
          axi_cycle();
        end
        axi_read(REG_ID, data, read_response, read_abandoned);
      end
      begin
        if (read_first) begin
          axi_cycle();
        end
        axi_write(REG_CTRL, {31'd0, read_first}, 4'hF, write_response, write_abandoned);
      end
    join
    axi_gap_percent = saved_gap;
    axi_ready_percent = saved_ready;
    if (read_response !== RESP_OKAY || data !== ID_VALUE) begin
      fail($sformatf("ID read overlapping a CTRL write: response %0d, data %08h", read_response, data));
    end
    if (write_response !== RESP_OKAY) begin
      fail($sformatf("CTRL write overlapping an ID read: response %0d", write_response));
    end
    expect_register(REG_CTRL, {31'd0, read_first}, "CTRL written while a read was served");
  endtask

  task automatic check_identity();
    logic [31:0] data;
    expect_register(REG_ID, ID_VALUE, "ID");
    check_overlap(1'b1);
    check_overlap(1'b0);
    read_register(REG_CONFIG, data);
    fma_pipes = int'(data[3:0]);
    if (data[7:4] != 4'd4 || data[11:8] != 4'd8 || data[23:16] != 8'd64 || fma_pipes < 1 || fma_pipes > 3
        || data[15:12] != 4'd0 || data[31:24] != 8'd0) begin
      fail($sformatf("CONFIG reads %08h", data));
      if (fma_pipes < 1) begin
        fma_pipes = 1;
      end
    end
  endtask

  task automatic wait_grant();
    logic [31:0] status;
    logic [31:0] previous;
    int polls;
    polls = 0;
    do begin
      previous = status;
      read_register(REG_STATUS, status);
      if (status[0] && (status[7:4] != 4'd0 || status[8])) begin
        fail($sformatf("STATUS %08h grants the table while a lane or the generator is busy (poll %0d, %08h before)",
                       status, polls, previous));
      end
      polls++;
    end while (!status[0]);
  endtask

  task automatic write_table_entry(input int entry, input logic [63:0] value);
    write_register(REG_TABLE + 12'(8 * entry), value[31:0]);
    write_register(REG_TABLE + 12'(8 * entry + 4), value[63:32]);
  endtask

  task automatic load_table(input string path);
    read_table(path);
    write_register(REG_CTRL, 32'h1);
    wait_grant();
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      write_table_entry(i, table_memory[i]);
    end
    write_register(REG_CTRL, 32'h0);
  endtask

  task automatic read_counter(input logic [11:0] address, output longint unsigned value,
                              output real at_cycle);
    logic [31:0] data;
    read_register(address, data);
    value = longint'(data);
    at_cycle = (real'(ar_fire_cycle) + real'(r_fire_cycle)) / 2.0;
  endtask

  // Counters since the last core reset, once every record has arrived
  task automatic check_counters(input bit with_steps);
    expect_register(REG_JOBS_DONE, phase_records(check_phase, KIND_DONE), "JOBS_DONE");
    expect_register(REG_ERRORS, phase_records(check_phase, KIND_ERROR), "ERRORS");
    if (with_steps) begin
      expect_register(REG_STEP_COUNT, expect_steps[31:0], "STEP_COUNT");
      expect_register(REG_UPDATES, expect_updates[31:0], "UPDATES");
    end
  endtask

  task automatic start_files();
    read_jobs({"tests/cases/bench/", test_name, ".jobs.hex"});
    read_expectations({"tests/cases/bench/", test_name, ".expect.hex"});
  endtask

  task automatic run_all_packets();
    allow_packets(phase_packets(job_phase));
    wait_phase_complete();
    wait_quiet(200);
  endtask

  // Lane rate over a window while a job runs, as a share of full rate
  task automatic measure_rate(input int lanes, input int settle, input int window, output real share,
                              output real steps_per_cycle);
    longint unsigned first_steps;
    longint unsigned last_steps;
    real first_cycle;
    real last_cycle;
    core_cycles(settle);
    read_counter(REG_STEP_COUNT, first_steps, first_cycle);
    core_cycles(window);
    read_counter(REG_STEP_COUNT, last_steps, last_cycle);
    steps_per_cycle = real'((last_steps - first_steps) & 64'hFFFF_FFFF) / (last_cycle - first_cycle);
    share = steps_per_cycle / (real'(lanes) * real'(fma_pipes) / 4.0);
  endtask

  // runs

  task automatic start_run();
    start_files();
    power_up();
    check_identity();
    load_table("tests/cases/icdf_table.hex");
    start_phase(0, 1'b0);
  endtask

  task automatic finish_checks(input bit with_steps);
    wait_phase_complete();
    wait_quiet(200);
    check_counters(with_steps);
  endtask

  // Steps of the run descriptor that starts at job entry first
  function automatic longint unsigned descriptor_steps(input int first);
    logic [127:0] head;
    head = job_memory[first][127:0];
    return longint'(head[27:24]) * longint'(head[38:32]) * longint'(head[55:40]) * longint'(head[62:56]);
  endfunction

  function automatic int packet_start(input int packet);
    int seen;
    seen = 0;
    for (int i = 1; i <= job_entries; i++) begin
      if (seen == packet) begin
        return i;
      end
      if (job_memory[i][128]) begin
        seen++;
      end
    end
    return job_entries + 1;
  endfunction

  // Packets that start one after another on an idle engine, each before any of them ends, take
  // lanes first, first + 1 and so on.
  task automatic expect_lanes(input int packet, input int count, input int first);
    logic [127:0] head;
    for (int i = 0; i < count; i++) begin
      head = job_memory[packet_start(packet + i)][127:0];
      expected_lane[head[15:8]] = first + i;
    end
  endtask

  task automatic wait_lanes_busy(input logic [3:0] lanes);
    logic [31:0] status;
    do begin
      read_register(REG_STATUS, status);
    end while (status[7:4] != lanes);
  endtask

  task automatic wait_any_lane_busy();
    logic [31:0] status;
    do begin
      read_register(REG_STATUS, status);
    end while (status[7:4] == 4'd0);
  endtask

  task automatic wait_done_records(input int count);
    while (done_seen < count) begin
      core_cycle();
    end
  endtask

  // One job alone on its lane must keep its lane at full rate.
  task automatic check_full_rate(input int packet, input string name);
    longint unsigned steps;
    int job_cycles;
    real share;
    real steps_per_cycle;
    steps = descriptor_steps(packet_start(packet));
    job_cycles = int'(steps * 4 / longint'(fma_pipes));
    measure_rate(1, job_cycles / 8, job_cycles * 5 / 8, share, steps_per_cycle);
    $display("%0s: %0.4f steps per cycle, %0.3f of full rate", name, steps_per_cycle, share);
    if (share < 0.97) begin
      fail($sformatf("%0s ran at %0.3f of full rate", name, share));
    end
  endtask

  task automatic run_workload();
    longint unsigned steps;
    int job_cycles;
    real share;
    real steps_per_cycle;
    longint unsigned start_cycle;
    job_gap_percent = 5;
    res_ready_percent = 90;
    axi_gap_percent = 10;
    watchdog_cycles = 400000;
    start_run();
    start_cycle = cycle;
    expect_lanes(0, 4, 0);
    allow_packets(phase_packets(0));
    wait_lanes_busy(4'hF);

    // steady-state window inside the first four jobs
    steps = descriptor_steps(packet_start(0));
    job_cycles = int'(steps * 4 / longint'(fma_pipes));
    measure_rate(4, job_cycles / 8, job_cycles * 3 / 4, share, steps_per_cycle);
    $display("FIGURE steps_per_cycle %0.4f", steps_per_cycle);
    $display("FIGURE fma_pipes %0d", fma_pipes);

    finish_checks(1'b1);
    $display("FIGURE cycles %0d", cycle - start_cycle);
  endtask

  task automatic run_smallest();
    start_run();
    expect_lanes(0, 1, 0);
    allow_packets(1);
    wait_packets(1);
    check_full_rate(0, "N = 8, U = 1");
    allow_packets(phase_packets(0));
    finish_checks(1'b1);
  endtask

  task automatic run_odd_underlyings();
    int jobs;
    start_run();
    jobs = phase_records(0, KIND_DONE);
    for (int i = 0; i < jobs; i++) begin
      expect_lanes(i, 1, 0);
      allow_packets(i + 1);
      wait_packets(i + 1);
      check_full_rate(i, $sformatf("job %0d", i));
      wait_done_records(i + 1);
    end
    allow_packets(phase_packets(0));
    finish_checks(1'b1);
  endtask

  task automatic run_contention();
    job_gap_percent = 0;
    res_ready_percent = 15;
    start_run();
    allow_packets(phase_packets(0));
    finish_checks(1'b1);
  endtask

  task automatic run_malformed();
    int tail;
    int last_error;
    logic [63:0] word;
    job_gap_percent = 30;

    // The sink takes few result words while the faults arrive, so records queue behind each other.
    res_ready_percent = 10;
    start_run();

    // The last eight packets are four jobs with a discarded descriptor before each of the last
    // three, then a drain. They go one at a time with time between them, so that a discard has
    // ended and freed its lane before the next job is handed over.
    for (int lane = 0; lane < 4; lane++) begin
      expected_lane[8'h45 + lane] = lane;
    end
    tail = phase_packets(0) - 8;
    allow_packets(tail);
    wait_packets(tail);
    res_ready_percent = 80;
    for (int i = 1; i <= 8; i++) begin
      core_cycles(64);
      allow_packets(tail + i);
      wait_packets(tail + i);
    end
    finish_checks(1'b1);
    last_error = -1;
    for (int i = 0; i < record_count; i++) begin
      if (expected_kind(i) == KIND_ERROR) begin
        last_error = i;
      end
    end
    if (last_error >= 0) begin
      word = expected_word(last_error, 0);
      expect_register(REG_LAST_ERROR, word[31:0], "LAST_ERROR");
    end
  endtask

  task automatic run_drain_fence();
    res_ready_percent = 60;
    start_run();
    allow_packets(phase_packets(0));
    finish_checks(1'b1);
  endtask

  // Packets: a long job, a job that arrives during the first load, a job
  // whose words are still arriving when the second load begins, a last job
  // and a drain. A descriptor has started once its first word is taken, so
  // the model runs the second and third jobs on the perturbed table and the
  // others on the table of the start.
  task automatic run_table_load();
    logic [31:0] status;
    logic [63:0] first_table [TABLE_ENTRIES];
    int third_words;
    res_ready_percent = 100;
    start_run();
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      first_table[i] = table_memory[i];
    end

    // Refused table writes go to entry 117, which an eighth of all uniforms
    // use, so a write that took effect would show in the sums.
    expect_write_error(REG_TABLE + 12'h3A8, 32'h0, 4'hF, "table write without TBL_LOAD");
    expect_write_error(REG_TABLE + 12'h3AC, 32'h0, 4'hF, "table write without TBL_LOAD");
    expect_read_error(REG_TABLE, "table read");
    expect_read_error(REG_TABLE + 12'h104, "table read");
    expect_write_error(REG_ID, 32'h0, 4'hF, "write to ID");
    expect_write_error(REG_STATUS, 32'h1, 4'hF, "write to STATUS");
    expect_write_error(REG_CTRL, 32'h1, 4'h1, "CTRL write with a partial strobe");
    expect_register(REG_CTRL, 32'h0, "CTRL after a refused write");
    expect_write_error(REG_UNMAPPED, 32'h1, 4'hF, "write to an unmapped address");
    expect_read_error(REG_UNMAPPED, "read of an unmapped address");
    expect_read_error(12'h7FC, "read of an unmapped address");
    expect_read_error(REG_ID + 12'h2, "read of ID at an unaligned address");
    write_register(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 32'h0, "CTRL bits other than TBL_LOAD");

    // load requested while the first job is handed to its lane
    allow_packets(1);
    wait_packets(1);
    write_register(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, 32'h1, "CTRL with TBL_LOAD");
    read_register(REG_STATUS, status);
    if (status[0]) begin
      fail($sformatf("TBL_GRANT high with the first job just dispatched (STATUS %08h)", status));
    end
    expect_write_error(REG_TABLE + 12'h3A8, 32'hFFFF_FFFF, 4'hF, "table write before TBL_GRANT");
    expect_write_error(REG_TABLE + 12'h3AC, 32'hFFFF_FFFF, 4'hF, "table write before TBL_GRANT");
    allow_packets(2);
    wait_grant();
    for (int i = 0; i < 64 && done_seen < 1; i++) begin
      core_cycle();
    end
    if (done_seen < 1) begin
      fail("TBL_GRANT rose before the first job's done record");
    end
    if (done_seen > 1) begin
      fail("the job that arrived during the load ran before it");
    end
    load_table_entries("tests/cases/bench/table_load.table.hex");

    // An unaligned high-word write to entry 117 must be refused even under the grant, or the
    // next two jobs would run on a wrong entry.
    expect_write_error(REG_TABLE + 12'h3AD, 32'hFFFF_FFFF, 4'hF, "table write at an unaligned address");
    write_register(REG_CTRL, 32'h0);
    wait_any_lane_busy();

    // load requested while the third descriptor is still arriving
    job_gap_percent = 100;
    job_gap_longest = 8;
    third_words = packet_start(3) - packet_start(2);
    allow_packets(3);
    while (job_words < packet_start(2) - 1 + 2) begin
      core_cycle();
    end
    write_register(REG_CTRL, 32'h1);
    job_gap_percent = 20;
    job_gap_longest = 4;
    if (job_sent >= 3) begin
      fail($sformatf("the third descriptor (%0d words) was handed over before TBL_LOAD was set", third_words));
    end
    wait_grant();
    for (int i = 0; i < 64 && done_seen < 3; i++) begin
      core_cycle();
    end
    if (done_seen != 3) begin
      fail($sformatf("%0d done records at the second TBL_GRANT, expected the first three jobs'", done_seen));
    end
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      table_memory[i] = first_table[i];
    end
    load_changed_entries("tests/cases/bench/table_load.table.hex");
    write_register(REG_CTRL, 32'h0);

    allow_packets(phase_packets(0));
    finish_checks(1'b1);
  endtask

  // a whole table, under a load the caller has opened
  task automatic load_table_entries(input string path);
    read_table(path);
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      write_table_entry(i, table_memory[i]);
    end
  endtask

  // Restores the table in table_memory over the entries where the file
  // differs, so that a partial load is exercised too.
  task automatic load_changed_entries(input string path);
    logic [63:0] restore [TABLE_ENTRIES];
    int changed;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      restore[i] = table_memory[i];
    end
    read_table(path);
    changed = 0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (table_memory[i] != restore[i]) begin
        write_table_entry(i, restore[i]);
        changed++;
      end
      table_memory[i] = restore[i];
    end
    if (changed == 0) begin
      fail("the perturbed table equals the first one");
    end
  endtask

  // Edges are numbered as cycle counts them. A transaction accepted before
  // the edge that first sampled rst_n low and answered after it gets SLVERR.
  // One answered before it keeps its answer, and one accepted after the bank
  // clear is an ordinary access. At the reset edge itself either is allowed.
  task automatic check_cut(input string name, input logic [1:0] response, input bit data_correct,
                           input longint unsigned accepted, input longint unsigned raised);
    bit ordinary;
    bit cut;
    ordinary = (accepted < core_reset_edge && raised < core_reset_edge)
            || (core_release_cycle > core_reset_edge && accepted > core_release_cycle + CLEAR_CYCLES);
    cut = accepted < core_reset_edge && raised > core_reset_edge;
    $display("%0s: accepted at edge %0d, answered at %0d, reset from edge %0d, response %0d", name, accepted,
             raised, core_reset_edge, response);
    if (ordinary && (response !== RESP_OKAY || !data_correct)) begin
      fail($sformatf("%0s: expected a correct OKAY, got response %0d", name, response));
    end else if (cut && response !== RESP_SLVERR) begin
      fail($sformatf("%0s: expected SLVERR, got response %0d", name, response));
    end else if (response !== RESP_OKAY && response !== RESP_SLVERR) begin
      fail($sformatf("%0s: response %0d", name, response));
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_abandoned;
    bit write_abandoned;
    longint unsigned release_cycle;
    int saved_ready;
    res_ready_percent = 70;
    start_run();
    start_phase(0, 1'b1);
    allow_packets(phase_packets(0));
    wait_lanes_busy(4'hF);
    core_cycles(int'(descriptor_steps(packet_start(0)) / 4));

    // Reset with a read and a write in flight. The register file may take
    // one request at a time, so the write may still be waiting for its turn.
    axi_align();
    ar_fired = 1'b0;
    w_both_fired = 1'b0;
    saved_ready = axi_ready_percent;
    axi_ready_percent = 0;
    fork
      axi_read(REG_STEP_COUNT, read_data, read_response, read_abandoned);
      axi_write(REG_CTRL, 32'h0, 4'hF, write_response, write_abandoned);
      begin
        while (!ar_fired) begin
          core_cycle();
        end
        for (int i = 0; i < 8 && !w_both_fired; i++) begin
          core_cycle();
        end
        rst_n = 1'b0;
        $display("core reset: rst_n low at cycle %0d with a read and a write in flight", cycle);
        axi_ready_percent = saved_ready;
        job_restart = 1;
        start_phase(1, 1'b0);
        allow_packets(1);
        core_cycles(10);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
    join
    check_cut("STEP_COUNT read cut by the core reset", read_response, 1'b1, ar_fire_cycle, r_raised_cycle);
    check_cut("CTRL write cut by the core reset", write_response, 1'b1,
              aw_fire_cycle > w_fire_cycle ? aw_fire_cycle : w_fire_cycle, b_raised_cycle);

    // The first descriptor word has been offered since the reset, so it is
    // taken in the first cycle that job_ready is high.
    while (job_words == 0) begin
      core_cycle();
    end
    if (job_first_handover < release_cycle + CLEAR_CYCLES) begin
      fail($sformatf("descriptor accepted %0d cycles after the core reset", job_first_handover - release_cycle));
    end else if (job_first_handover > release_cycle + CLEAR_CYCLES + 64) begin
      fail($sformatf("job_ready rose %0d cycles after the core reset", job_first_handover - release_cycle));
    end
    $display("core reset: first descriptor word accepted %0d cycles after rst_n rose",
             job_first_handover - release_cycle);

    expect_register(REG_CTRL, 32'h0, "CTRL after the core reset");
    expect_register(REG_JOBS_DONE, 32'h0, "JOBS_DONE after the core reset");
    expect_register(REG_ERRORS, 32'h0, "ERRORS after the core reset");
    expect_register(REG_UPDATES, 32'h0, "UPDATES after the core reset");
    expect_register(REG_STEP_COUNT, 32'h0, "STEP_COUNT after the core reset");
    allow_packets(phase_packets(1));
    finish_checks(1'b1);
  endtask

  // Holds the AXI reset for the given number of AXI cycles from an AXI drive
  // point, then ends on the first drive point after the reset has ended.
  task automatic pulse_axi_reset(input int axi_cycles_low);
    axi_master_reset = 1'b1;
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_cycles(axi_cycles_low);
    axi_rst_n = 1'b1;
    axi_cycle();
    axi_master_reset = 1'b0;
  endtask

  task automatic cut_by_axi_reset(input logic [11:0] read_address, input logic [11:0] write_address,
                                  input logic [31:0] write_value, input int delay);
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_abandoned;
    bit write_abandoned;
    int saved_ready;
    axi_align();
    ar_fired = 1'b0;
    w_both_fired = 1'b0;
    saved_ready = axi_ready_percent;
    axi_ready_percent = 0;
    $display("AXI reset: read of %03h and write to %03h cut at cycle %0d", read_address, write_address, cycle);
    fork
      axi_read(read_address, read_data, read_response, read_abandoned);
      axi_write(write_address, write_value, 4'hF, write_response, write_abandoned);
      begin
        while (!ar_fired) begin
          axi_cycle();
        end
        for (int i = 0; i < 4 && !w_both_fired; i++) begin
          axi_cycle();
        end
        axi_cycles(delay);
        pulse_axi_reset(3);
        axi_ready_percent = saved_ready;
      end
    join
    if (!read_abandoned || !write_abandoned) begin
      fail("AXI transaction not in flight at the AXI reset");
    end
  endtask

  task automatic run_axi_reset();
    logic [31:0] jobs_before;
    logic [31:0] jobs_after;
    int saved_gap;
    res_ready_percent = 80;
    start_run();

    // four jobs run, the rest wait behind TBL_LOAD
    allow_packets(4);
    wait_lanes_busy(4'hF);
    write_register(REG_CTRL, 32'h1);
    allow_packets(phase_packets(0));
    read_register(REG_JOBS_DONE, jobs_before);

    // Writing TBL_LOAD again makes the cut write's outcome known either way.
    cut_by_axi_reset(REG_JOBS_DONE, REG_CTRL, 32'h1, 0);
    saved_gap = axi_gap_percent;
    axi_gap_percent = 0;
    expect_register(REG_CTRL, 32'h1, "CTRL after the AXI reset");
    axi_gap_percent = saved_gap;
    read_register(REG_JOBS_DONE, jobs_after);
    if (jobs_after < jobs_before) begin
      fail($sformatf("JOBS_DONE went from %0d to %0d over the AXI reset", jobs_before, jobs_after));
    end

    wait_grant();
    write_register(REG_CTRL, 32'h0);

    // a second cut while the later jobs run, answered by an ID read at once
    wait_any_lane_busy();
    cut_by_axi_reset(REG_STATUS, REG_CTRL, 32'h0, 1);
    axi_gap_percent = 0;
    expect_register(REG_ID, ID_VALUE, "ID read in the first cycle after the AXI reset");
    expect_register(REG_CTRL, 32'h0, "CTRL after the second AXI reset");
    axi_gap_percent = saved_gap;
    finish_checks(1'b1);
  endtask

  // Offsets are counted in core cycles from the edge that took the read
  // address, over the whole read and write and two cycles past them.
  task automatic run_reset_lengths();
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_abandoned;
    bit write_abandoned;
    int span;
    axi_gap_percent = 0;
    axi_ready_percent = 100;
    start_run();

    // The resets come after a job has ended, so no lane starts from its reset state alone.
    allow_packets(phase_packets(0));
    finish_checks(1'b0);

    // length of an undisturbed transfer
    axi_align();
    ar_fired = 1'b0;
    w_both_fired = 1'b0;
    fork
      axi_read(REG_ID, read_data, read_response, read_abandoned);
      axi_write(REG_CTRL, 32'h0, 4'hF, write_response, write_abandoned);
    join
    span = int'(r_fire_cycle - ar_fire_cycle);
    if (int'(b_fire_cycle - aw_fire_cycle) > span) begin
      span = int'(b_fire_cycle - aw_fire_cycle);
    end
    span = span + 2;
    $display("reset lengths: transfers take up to %0d core cycles", span - 2);

    for (int mode = 0; mode < 3; mode++) begin
      for (int offset = 0; offset <= span; offset += (mode == 0 ? 1 : 2)) begin
        reset_during_transfer(mode, offset);
      end
    end

    // the banks are empty again after the last reset
    job_restart = 1;
    start_phase(1, 1'b0);
    allow_packets(phase_packets(1));
    finish_checks(1'b1);
  endtask

  // mode 0: rst_n alone, 1: axi_rst_n alone, 2: both
  task automatic reset_during_transfer(input int mode, input int offset);
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_abandoned;
    bit write_abandoned;
    string name;
    longint unsigned release_cycle;
    name = $sformatf("%0s reset at offset %0d", mode == 0 ? "core" : (mode == 1 ? "AXI" : "both"), offset);
    $display("%0s, cycle %0d", name, cycle);
    axi_align();
    ar_fired = 1'b0;
    w_both_fired = 1'b0;
    release_cycle = 0;
    fork
      axi_read(REG_ID, read_data, read_response, read_abandoned);
      axi_write(REG_CTRL, 32'h1, 4'hF, write_response, write_abandoned);
      begin
        while (!ar_fired) begin
          core_cycle();
        end
        core_cycles(offset);
        if (mode == 0) begin
          rst_n = 1'b0;
          core_cycles(4);
          rst_n = 1'b1;
          release_cycle = cycle;
        end else begin
          axi_align();
          if (mode == 2) begin
            rst_n = 1'b0;
          end
          axi_master_reset = 1'b1;
          axi_rst_n = 1'b0;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_arvalid = 1'b0;
          s_axi_bready = 1'b0;
          s_axi_rready = 1'b0;
          axi_cycles(2);
          rst_n = 1'b1;
          axi_rst_n = 1'b1;
          axi_cycle();
          axi_master_reset = 1'b0;
        end
      end
    join

    if (mode == 0) begin
      check_cut({name, ": ID read"}, read_response, read_data === ID_VALUE, ar_fire_cycle, r_raised_cycle);
      check_cut({name, ": CTRL write"}, write_response, 1'b1,
                aw_fire_cycle > w_fire_cycle ? aw_fire_cycle : w_fire_cycle, b_raised_cycle);
    end
    if (mode == 0) begin
      axi_align();
    end
    expect_register(REG_ID, ID_VALUE, {name, ": ID read after the reset"});
    if (mode == 0 && write_response === RESP_OKAY && aw_fire_cycle > release_cycle) begin
      expect_register(REG_CTRL, 32'h1, {name, ": CTRL written after the reset"});
      write_register(REG_CTRL, 32'h0);
    end else if (mode != 1) begin
      expect_register(REG_CTRL, 32'h0, {name, ": CTRL after the reset"});
    end else begin
      write_register(REG_CTRL, 32'h0);
    end
    wait_clear();
  endtask

  // Groups of four jobs between drains, so each group starts on lanes 0 to 3 in order
  task automatic run_correlation();
    start_run();
    expect_lanes(0, 4, 0);
    expect_lanes(5, 4, 0);
    expect_lanes(10, 4, 0);
    allow_packets(phase_packets(0));
    finish_checks(1'b1);
  endtask

  task automatic run_plain();
    start_run();
    allow_packets(phase_packets(0));
    finish_checks(1'b1);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "smallest": run_smallest();
      "odd_underlyings": run_odd_underlyings();
      "contention": run_contention();
      "malformed": run_malformed();
      "drain_fence": run_drain_fence();
      "table_load": run_table_load();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "reset_lengths": run_reset_lengths();
      "correlation": run_correlation();
      "batches": run_plain();
      default: fail($sformatf("unknown run %0s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    job_random = 32'h9E3779B9 ^ seed;
    res_random = 32'h85EBCA6B ^ (seed * 3);
    write_random = 32'hC2B2AE35 ^ (seed * 5);
    read_random = 32'h27D4EB2F ^ (seed * 7);
    $display("%0s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    run_test();
    finish_run();
  end

endmodule
