// Self-checking testbench of mcg_lane on its partition ports, fed by the files that tb/gen_lane_cases.py writes
`timescale 1ns / 1ps

module mcg_lane_tb;

  // sizes
  localparam int SCRIPT_ENTRIES = 256;
  localparam int WORD_ENTRIES = 2048;
  localparam int NORMAL_ENTRIES = 16384;
  localparam int UPDATE_ENTRIES = 1024;
  localparam int NRM_DEPTH = 16;
  localparam int MAX_ERRORS = 20;
  localparam int CREDIT_HISTORY = 64;

  // line types of the data files
  localparam logic [3:0] LINE_DATA = 4'h0;
  localparam logic [3:0] LINE_LAST = 4'h1;
  localparam logic [3:0] LINE_HEADER = 4'hE;
  localparam logic [3:0] LINE_TRAILER = 4'hF;

  // script operations
  localparam logic [7:0] OP_JOB = 8'h01;
  localparam logic [7:0] OP_RESET = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_TRAFFIC = 8'h04;
  localparam logic [7:0] OP_FIGURES = 8'h05;
  localparam logic [7:0] OP_END = 8'h0F;

  // where a job is cut short by a reset
  localparam int CUT_NONE = 0;
  localparam int CUT_WORDS = 1;
  localparam int CUT_NORMALS = 2;
  localparam int CUT_UPDATES = 3;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic job_valid = 1'b0;
  logic job_ready;
  logic job_last = 1'b0;
  logic [63:0] job_data = '0;
  logic nrm_valid = 1'b0;
  logic [63:0] nrm_data = '0;
  logic nrm_credit;
  logic upd_valid;
  logic upd_ready = 1'b0;
  logic [63:0] upd_data;
  logic [7:0] upd_pos;
  logic [2:0] upd_greek;
  logic sts_busy;
  logic sts_done;
  logic [7:0] sts_tag;
  logic [3:0] scan_out;

  mcg_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_last   (job_last),
    .job_data   (job_data),
    .nrm_valid  (nrm_valid),
    .nrm_data   (nrm_data),
    .nrm_credit (nrm_credit),
    .upd_valid  (upd_valid),
    .upd_ready  (upd_ready),
    .upd_data   (upd_data),
    .upd_pos    (upd_pos),
    .upd_greek  (upd_greek),
    .sts_busy   (sts_busy),
    .sts_done   (sts_done),
    .sts_tag    (sts_tag)
  );

  // case files
  logic [127:0] script [SCRIPT_ENTRIES + 2];
  logic [67:0] words [WORD_ENTRIES + 2];
  logic [67:0] normals [NORMAL_ENTRIES + 2];
  logic [79:0] updates [UPDATE_ENTRIES + 2];
  int script_count;
  int word_count;
  int normal_count;
  int update_count;

  // run settings
  string test_name;
  real period_ns = 1.25;
  real drive_delay = 0.15;
  longint unsigned watchdog_cycles = 200000;
  longint unsigned cycle = 0;
  int error_count = 0;

  // traffic shape
  int ready_percent = 100;
  int normal_percent = 100;
  int normal_gap = 1;
  int word_gap_percent = 0;
  int normal_delay = 0;

  // the job being sent: its place in the files and what the lane has taken of it
  int job_tag = 0;
  int word_first = 0;
  int word_end = 0;
  int normal_first = 0;
  int normal_end = 0;
  int update_first = 0;
  int update_end = 0;
  int words_taken = 0;
  int job_normals_taken = 0;
  int updates_taken = 0;
  bit words_on = 1'b0;
  bit normals_on = 1'b0;
  bit early_normals = 1'b0;

  // what the monitor has seen, since the last reset
  bit armed = 1'b0;
  bit last_edge_in_reset = 1'b0;
  int high_edges = 0;
  int normals_taken = 0;
  int credits_returned = 0;
  int updates_left = 0;
  int credit_history [CREDIT_HISTORY];
  bit done_next = 1'b0;
  bit done_due = 1'b0;
  bit running = 1'b0;
  bit started = 1'b0;
  bit discarded = 1'b0;
  bit finished = 1'b0;
  bit in_job = 1'b0;
  longint unsigned start_cycle = 0;
  longint unsigned busy_low_from = 0;
  bit word_taken = 1'b0;
  bit update_held = 1'b0;
  logic [74:0] held_update;

  // figures of the jobs after OP_FIGURES
  bit figures_on = 1'b0;
  bit rate_pending = 1'b0;
  bit rate_measured = 1'b0;
  longint unsigned figures_from = 0;
  longint unsigned last_done_cycle = 0;
  real steps_per_cycle = 0.0;

  // reset noise
  int noise_left = 0;
  int normal_wait = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "shapes";
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      drive_delay = period_ns / 8.0;
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
  end

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  function automatic void fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in %s, stopped", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void expect_quiet(string when);
    if (job_ready || nrm_credit || upd_valid || sts_busy || sts_done) begin
      fail($sformatf("%s: job_ready %b nrm_credit %b upd_valid %b sts_busy %b sts_done %b", when, job_ready,
                     nrm_credit, upd_valid, sts_busy, sts_done));
    end
  endfunction

  // Monitor. It runs at the rising edge and reads the values from before
  // it, which are the ones that the lane samples there.
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog at cycle %0d in %s", cycle, test_name);
      $finish;
    end

    if (!rst_n) begin
      if (last_edge_in_reset) begin
        expect_quiet("in reset");
      end
      armed = 1'b1;
      last_edge_in_reset = 1'b1;
      high_edges = 0;
      normals_taken = 0;
      credits_returned = 0;
      updates_left = 0;
      foreach (credit_history[i]) begin
        credit_history[i] = 0;
      end
      done_next = 1'b0;
      done_due = 1'b0;
      running = 1'b0;
      in_job = 1'b0;
      busy_low_from = 0;
      word_taken = 1'b0;
      update_held = 1'b0;
    end else if (armed) begin
      if (last_edge_in_reset) begin
        expect_quiet("in the first cycle after reset");
      end else if (high_edges == 1 && !job_ready) begin
        fail("job_ready is low in the second cycle after reset");
      end
      last_edge_in_reset = 1'b0;
      high_edges++;
      done_due = done_next;
      done_next = 1'b0;
      check_job_port();
      check_normals();
      credit_history[cycle % CREDIT_HISTORY] = credits_returned;
      check_updates();
      check_status();
    end
  end

  function automatic void check_job_port();
    word_taken = job_valid && job_ready;
    if (job_ready && running && cycle > start_cycle) begin
      fail("job_ready is high while a job runs");
    end
    if (!word_taken) begin
      return;
    end
    if (!words_on || word_first + words_taken >= word_end) begin
      fail("a job word was taken that the bench did not send");
      return;
    end
    in_job = 1'b1;
    words_taken++;
    if (job_last && job_data[0]) begin
      if (!sts_busy) begin
        fail("sts_busy is low when the start command is taken");
      end
      running = 1'b1;
      started = 1'b1;
      start_cycle = cycle;
      updates_left = update_end - update_first;
    end else if (job_last) begin
      discarded = 1'b1;
      in_job = 1'b0;
      busy_low_from = cycle + 2;
    end
  endfunction

  function automatic void check_normals();
    if (nrm_credit) begin
      credits_returned++;
      if (credits_returned > normals_taken) begin
        fail("nrm_credit for a word that the lane never took");
      end
    end
    if (nrm_valid) begin
      if (normals_taken - credits_returned >= NRM_DEPTH) begin
        $display("BENCH FAIL: the bench sent a normal word without a credit");
        $finish;
      end
      normals_taken++;
      if (normals_on) begin
        job_normals_taken++;
      end
    end
  endfunction

  function automatic void check_updates();
    logic [74:0] got;
    logic [74:0] want;
    got = {upd_greek, upd_pos, upd_data};
    if (update_held && (!upd_valid || got !== held_update)) begin
      fail($sformatf("update %0d changed before it was accepted", updates_taken));
    end
    update_held = upd_valid && !upd_ready;
    held_update = got;
    if (!upd_valid) begin
      return;
    end
    if (updates_left == 0) begin
      fail($sformatf("update greek %0d pos %0d data %016x with no started batch", upd_greek, upd_pos, upd_data));
      update_held = 1'b0;
      return;
    end
    if (!upd_ready) begin
      return;
    end
    want = updates[1 + update_first + updates_taken][74:0];
    if (got !== want) begin
      fail($sformatf("job %02x update %0d: greek %0d pos %0d data %016x, expected greek %0d pos %0d data %016x",
                     job_tag, updates_taken, upd_greek, upd_pos, upd_data, want[74:72], want[71:64], want[63:0]));
    end
    updates_taken++;
    updates_left--;
    if (updates_left == 0) begin
      done_next = 1'b1;
    end
  endfunction

  function automatic void check_status();
    if (done_due && sts_done !== 1'b1) begin
      fail($sformatf("sts_done is low in the cycle after the last update of job %02x", job_tag));
    end
    if (!done_due && sts_done !== 1'b0) begin
      fail($sformatf("sts_done is high in job %02x, but its last update was not accepted in the cycle before",
                     job_tag));
    end
    if (running && cycle > start_cycle) begin
      if (!sts_busy) begin
        fail("sts_busy is low while a job runs");
      end
      if (sts_tag !== 8'(job_tag)) begin
        fail($sformatf("sts_tag %02x in job %02x", sts_tag, job_tag));
      end
    end
    if (!in_job && !running && cycle >= busy_low_from && sts_busy) begin
      fail("sts_busy is high with no job");
    end
    if (done_due) begin
      last_done_cycle = cycle;
      running = 1'b0;
      in_job = 1'b0;
      finished = 1'b1;
      busy_low_from = cycle + 1;
      if (job_normals_taken != normal_end - normal_first) begin
        fail($sformatf("job %02x ended with %0d of %0d normal words taken", job_tag, job_normals_taken,
                       normal_end - normal_first));
      end
      if (credits_returned != normals_taken) begin
        fail($sformatf("job %02x ended with %0d credits of %0d returned", job_tag, credits_returned, normals_taken));
      end
    end
  endfunction

  // job words, held until taken as the valid/ready rule asks
  always @(negedge clk) begin
    #(drive_delay);
    if (noise_left > 0 && !rst_n) begin
      job_valid = 1'b1;
      job_last = 1'($urandom_range(0, 1));
      job_data = {$urandom, $urandom};
    end else if (!words_on || !rst_n) begin
      job_valid = 1'b0;
    end else if (!job_valid || word_taken) begin
      if (word_first + words_taken < word_end && $urandom_range(0, 99) >= word_gap_percent) begin
        job_valid = 1'b1;
        job_last = words[1 + word_first + words_taken][64];
        job_data = words[1 + word_first + words_taken][63:0];
      end else begin
        job_valid = 1'b0;
        job_last = 1'($urandom_range(0, 1));
        job_data = {$urandom, $urandom};
      end
    end
  end

  // Credits as the generator sees them. In the system a returned credit
  // reaches the generator and its next word reaches the lane normal_delay
  // cycles later, so the lane holds fewer than NRM_DEPTH words.
  function automatic int credits_seen();
    if (normal_delay == 0) begin
      return credits_returned;
    end
    if (cycle < longint'(normal_delay)) begin
      return 0;
    end
    return credit_history[(cycle - longint'(normal_delay)) % CREDIT_HISTORY];
  endfunction

  // normals, one word per credit
  always @(negedge clk) begin
    #(drive_delay);
    nrm_valid = 1'b0;
    nrm_data = {$urandom, $urandom};
    if (normal_wait > 0) begin
      normal_wait--;
    end
    if (noise_left > 0 && !rst_n) begin
      nrm_valid = 1'b1;
      noise_left--;
    end else if (rst_n && normals_on && normal_wait == 0 && normal_first + job_normals_taken < normal_end
                 && normals_taken - credits_seen() < NRM_DEPTH && $urandom_range(0, 99) < normal_percent) begin
      nrm_valid = 1'b1;
      nrm_data = normals[1 + normal_first + job_normals_taken][63:0];
      normal_wait = normal_gap;
    end
  end

  // update back-pressure
  always @(negedge clk) begin
    #(drive_delay);
    upd_ready = 1'($urandom_range(0, 99) < ready_percent);
  end

  // Each file has a header and a trailer line with its length, so a file
  // that is missing or cut short fails here instead of running on stale data.
  function automatic bit framed(logic [3:0] head, logic [3:0] tail, logic [31:0] head_count,
                                logic [31:0] tail_count, int capacity);
    return head === LINE_HEADER && tail === LINE_TRAILER && head_count === tail_count && head_count <= capacity;
  endfunction

  function automatic bit load_files();
    string base;
    bit good;
    base = {"tests/cases/lane/", test_name};
    $readmemh({base, ".script.hex"}, script);
    $readmemh({base, ".words.hex"}, words);
    $readmemh({base, ".normals.hex"}, normals);
    $readmemh({base, ".updates.hex"}, updates);
    script_count = int'(script[0][15:0]);
    word_count = int'(words[0][15:0]);
    normal_count = int'(normals[0][15:0]);
    update_count = int'(updates[0][15:0]);
    good = script_count <= SCRIPT_ENTRIES && word_count <= WORD_ENTRIES && normal_count <= NORMAL_ENTRIES
        && update_count <= UPDATE_ENTRIES;
    good = good && framed(script[0][127:124], script[script_count + 1][127:124], script[0][31:0],
                          script[script_count + 1][31:0], SCRIPT_ENTRIES);
    good = good && framed(words[0][67:64], words[word_count + 1][67:64], words[0][31:0],
                          words[word_count + 1][31:0], WORD_ENTRIES);
    good = good && framed(normals[0][67:64], normals[normal_count + 1][67:64], normals[0][31:0],
                          normals[normal_count + 1][31:0], NORMAL_ENTRIES);
    good = good && framed(updates[0][79:76], updates[update_count + 1][79:76], updates[0][31:0],
                          updates[update_count + 1][31:0], UPDATE_ENTRIES);
    if (!good) begin
      $display("BENCH FAIL: the files %s.* in tests/cases/lane are missing, cut short or too large", test_name);
    end
    return good;
  endfunction

  task automatic reset_lane(int length, int offered);
    words_on = 1'b0;
    normals_on = 1'b0;
    noise_left = offered;
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    noise_left = 0;
    rst_n = 1'b1;
  endtask

  function automatic bit cut_reached(int kind, int count);
    case (kind)
      CUT_WORDS: return words_taken >= count;
      CUT_NORMALS: return job_normals_taken >= count;
      CUT_UPDATES: return updates_taken >= count;
      default: return 1'b0;
    endcase
  endfunction

  // Steps of the run descriptor whose low half is job word first
  function automatic longint unsigned job_steps(int first);
    logic [63:0] head;
    head = words[1 + first][63:0];
    return longint'(head[27:24]) * longint'(head[38:32]) * longint'(head[55:40]) * longint'(head[62:56]);
  endfunction

  // Steps per cycle over the steady part of a started job, two to a normal
  // word taken, over the window that the system testbench uses
  task automatic measure_rate(longint unsigned steps);
    int job_cycles;
    int first_normals;
    int window;
    job_cycles = int'(steps * 4 / longint'(mcg_pkg::FMA_PIPES));
    window = job_cycles * 3 / 4;
    repeat (job_cycles / 8) @(negedge clk);
    first_normals = normals_taken;
    repeat (window) @(negedge clk);
    steps_per_cycle = 2.0 * real'(normals_taken - first_normals) / real'(window);
    rate_measured = 1'b1;
  endtask

  task automatic run_job(logic [111:0] fields);
    int word_total;
    int normal_total;
    int update_total;
    int cut;
    int cut_at;
    int cut_cycles;
    longint unsigned limit;
    string outcome [2];
    outcome = '{"discarded", "done"};
    word_total = int'(fields[111:96]);
    normal_total = int'(fields[95:80]);
    update_total = int'(fields[79:64]);
    early_normals = fields[48];
    cut_cycles = int'(fields[63:56]);
    job_tag = int'(fields[47:32]);
    cut = int'(fields[31:16]);
    cut_at = int'(fields[15:0]);

    word_end = word_first + word_total;
    normal_end = normal_first + normal_total;
    update_end = update_first + update_total;
    words_taken = 0;
    job_normals_taken = 0;
    updates_taken = 0;
    started = 1'b0;
    discarded = 1'b0;
    finished = 1'b0;
    words_on = 1'b1;
    normals_on = early_normals;

    // generous: every normal word and update may wait a few dozen cycles
    limit = cycle + 4000 + 64 * (word_total + normal_total + update_total);
    forever begin
      @(negedge clk);
      if (started && cycle >= start_cycle + longint'(normal_delay)) begin
        normals_on = 1'b1;
      end
      if (started && rate_pending) begin
        rate_pending = 1'b0;
        fork
          measure_rate(job_steps(word_first));
        join_none
      end
      if (cut != CUT_NONE && cut_reached(cut, cut_at)) begin
        reset_lane(cut_cycles, 0);
        $display("job %02x cut by a reset of %0d cycles at cycle %0d", job_tag, cut_cycles, cycle);
        break;
      end
      if (finished || (discarded && cycle > busy_low_from + 1)) begin
        $display("job %02x %s at cycle %0d: %0d updates checked", job_tag, outcome[finished],
                 cycle, updates_taken);
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("job %02x stuck: %0d of %0d words, %0d of %0d normals, %0d of %0d updates taken",
                       job_tag, words_taken, word_total, job_normals_taken, normal_total, updates_taken,
                       update_total));
        reset_lane(4, 0);
        break;
      end
    end
    words_on = 1'b0;
    normals_on = 1'b0;
    word_first = word_end;
    normal_first = normal_end;
    update_first = update_end;
  endtask

  // A lane's full rate is a quarter step per cycle for each FMA pipe.
  function automatic void print_figures();
    real share;
    if (!rate_measured) begin
      fail("the first job after OP_FIGURES ended before its rate window");
      return;
    end
    share = steps_per_cycle / (real'(mcg_pkg::FMA_PIPES) / 4.0);
    $display("%s: %0.4f steps per cycle, %0.3f of full rate", test_name, steps_per_cycle, share);
    if (share < 0.97) begin
      fail($sformatf("the lane ran at %0.3f of full rate", share));
    end
    $display("FIGURE steps_per_cycle %0.4f", steps_per_cycle);
    $display("FIGURE fma_pipes %0d", mcg_pkg::FMA_PIPES);
    $display("FIGURE cycles %0d", last_done_cycle - figures_from);
  endfunction

  initial begin
    logic [127:0] line;
    bit ended;
    int jobs;
    #0.01;
    if (!load_files()) begin
      $finish;
    end
    ended = 1'b0;
    jobs = 0;

    // a few cycles from the start state before the first reset
    repeat (3) @(negedge clk);

    // Every operation ends at a falling edge, so a job that follows a reset
    // offers its first words in the first cycle after it.
    for (int index = 1; index <= script_count && !ended; index++) begin
      line = script[index];
      case (line[119:112])
        OP_JOB: begin
          run_job(line[111:0]);
          jobs++;
        end
        OP_RESET: begin
          reset_lane(int'(line[111:96]), int'(line[95:80]));
        end
        OP_IDLE: begin
          repeat (int'(line[111:96])) @(negedge clk);
        end
        OP_TRAFFIC: begin
          ready_percent = int'(line[111:96]);
          normal_percent = int'(line[95:80]);
          normal_gap = int'(line[79:64]);
          word_gap_percent = int'(line[63:48]);
          normal_delay = int'(line[47:32]);
        end
        OP_FIGURES: begin
          figures_on = 1'b1;
          rate_pending = 1'b1;
          figures_from = cycle;
        end
        OP_END: begin
          ended = 1'b1;
        end
        default: begin
          $display("BENCH FAIL: unknown script line %032x", line);
          $finish;
        end
      endcase
    end

    // the files must have been used up exactly
    if (!ended || word_first != word_count || normal_first != normal_count || update_first != update_count) begin
      fail($sformatf("script and files disagree: %0d of %0d words, %0d of %0d normals, %0d of %0d updates",
                     word_first, word_count, normal_first, normal_count, update_first, update_count));
    end
    repeat (8) @(negedge clk);
    if (figures_on) begin
      print_figures();
    end
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    end else begin
      $display("%s: %0d jobs in %0d cycles", test_name, jobs, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
