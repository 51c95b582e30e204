// Unit testbench of the normal generator, checked word by word against the model.
`timescale 1ns / 1ps

module tb_normgen;

  `include "counts.svh"

  localparam int LANES = 4;
  localparam int BUFFER = 16;
  localparam int TIMEOUT = 200000;
  localparam int STALL_LANE = 3;
  localparam int STALL_FROM = 300;
  localparam int STALL_UNTIL = 1500;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic [1:0]  cfg_lane = '0;
  logic [5:0]  cfg_addr = '0;
  logic [63:0] cfg_data = '0;
  logic        tbl_valid = 1'b0;
  logic [6:0]  tbl_addr = '0;
  logic [63:0] tbl_data = '0;
  logic        tbl_busy;
  logic [3:0]  nrm_valid;
  logic [63:0] nrm_data;
  logic [3:0]  nrm_credit = '0;
  logic [3:0]  scan_out;

  mcg_normgen dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_lane   (cfg_lane),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .tbl_valid  (tbl_valid),
    .tbl_addr   (tbl_addr),
    .tbl_data   (tbl_data),
    .tbl_busy   (tbl_busy),
    .nrm_valid  (nrm_valid),
    .nrm_data   (nrm_data),
    .nrm_credit (nrm_credit)
  );

  // vectors
  logic [63:0]  table_words [128];
  logic [71:0]  cfg_words [CFG_COUNT];
  logic [193:0] jobs [JOB_COUNT];
  logic [63:0]  expected [EXPECTED_COUNT];
  string        directory;
  string        table_file;

  // scoreboard
  int errors = 0;
  int cycle = 0;
  int received [LANES];
  int word_end [LANES];
  bit started [LANES];
  int start_cycle [LANES];
  int last_served [LANES];
  int buffered [LANES];
  int consume_percent [LANES];
  int idle_cycles = 0;
  int checked = 0;
  int window_cycles = 0;
  int window_words = 0;
  int job = 0;
  int cfg_index = 0;
  bit sending = 1'b0;
  int seed = 1;
  int reset_lane = -1;
  int stop_lane = -1;
  int stop_at = 0;
  bit stopping = 1'b0;
  int stops = 0;
  int old_next [LANES];
  int old_end [LANES];
  int old_words = 0;
  bit fast_cfg = 1'b0;
  int reset_at = 0;
  int resets = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit lane_free(input int lane);
    return received[lane] == word_end[lane];
  endfunction

  function automatic bit full_rate();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!started[lane] || word_end[lane] - received[lane] < 32 || cycle - start_cycle[lane] < 64) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit all_free();
    return lane_free(0) && lane_free(1) && lane_free(2) && lane_free(3);
  endfunction

  // Reset in the middle of a job. Nothing may leave or be accepted while rst_n is low, the
  // generator reports busy, and afterwards it is idle with all credits back.
  task automatic reset_generator();
    @(negedge clk);
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    nrm_credit = '0;
    for (int edge_count = 0; edge_count < 4; edge_count++) begin
      @(posedge clk);
      cycle++;
      if (edge_count > 0 && (nrm_valid !== 4'd0 || cfg_ready !== 1'b0 || tbl_busy !== 1'b1)) begin
        fail("port active during reset");
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      buffered[lane] = 0;
      started[lane] = 1'b0;
      word_end[lane] = received[lane];
    end
    repeat (2) begin
      @(posedge clk);
      cycle++;
      if (nrm_valid !== 4'd0) begin
        fail("word after reset");
      end
    end
    if (tbl_busy !== 1'b0) begin
      fail("tbl_busy high after reset");
    end
    reset_lane = -1;
    resets++;
    for (int lane = 0; lane < LANES; lane++) begin
      consume_percent[lane] = 100;
    end
  endtask

  // outputs seen at one clock edge
  task automatic check_outputs();
    int served;
    bit active;
    bit pending;

    served = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (nrm_valid[lane]) begin
        served++;
        if (cycle - last_served[lane] < 4) begin
          fail($sformatf("lane %0d served %0d cycles after its last word", lane, cycle - last_served[lane]));
        end
        last_served[lane] = cycle;
        if (buffered[lane] >= BUFFER) begin
          fail($sformatf("lane %0d got a word without a credit", lane));
        end
        buffered[lane]++;

        // words of a discarded job that were issued before the discard still arrive
        if (old_next[lane] < old_end[lane]) begin
          if (nrm_data === expected[old_next[lane]]) begin
            old_next[lane]++;
            old_words++;
            continue;
          end
          old_next[lane] = old_end[lane];
        end

        if (received[lane] >= word_end[lane]) begin
          fail($sformatf("lane %0d got a word beyond its job", lane));
        end else if (nrm_data !== expected[received[lane]]) begin
          fail($sformatf("lane %0d word %0d: got %016h, model %016h", lane, received[lane],
                         nrm_data, expected[received[lane]]));
        end
        received[lane]++;
        checked++;
      end
    end
    if (served > 1) begin
      fail($sformatf("%0d lanes served in one cycle", served));
    end

    // sustained rate once all four lanes run at full speed, away from the ends of their jobs
    if (resets == 1 && full_rate()) begin
      window_cycles++;
      window_words += served;
    end

    // tbl_busy follows started contexts and words in flight
    active = 1'b0;
    pending = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (started[lane] && !lane_free(lane)) begin
        pending = 1'b1;
        if (cycle - start_cycle[lane] >= 4) begin
          active = 1'b1;
        end
      end
    end
    if (active && !tbl_busy) begin
      fail($sformatf("tbl_busy low while a context is running (lanes at %0d %0d %0d %0d of %0d %0d %0d %0d)", received[0], received[1], received[2], received[3], word_end[0], word_end[1], word_end[2], word_end[3]));
    end
    idle_cycles = pending || sending ? 0 : idle_cycles + 1;
    if (idle_cycles >= 3 && tbl_busy) begin
      fail("tbl_busy high with no context running and no word in flight");
    end
  endtask

  // the lanes take words out of their buffers and return credits
  task automatic return_credits();
    logic [3:0] credit;

    // a stalled lane holds exactly the words of its credits
    if (cycle == STALL_UNTIL - 1 && buffered[STALL_LANE] != BUFFER) begin
      fail($sformatf("stalled lane holds %0d words, not %0d", buffered[STALL_LANE], BUFFER));
    end

    credit = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == STALL_LANE && cycle >= STALL_FROM && cycle < STALL_UNTIL) begin
        continue;
      end
      if (buffered[lane] > 0 && $urandom_range(99) < consume_percent[lane]) begin
        buffered[lane]--;
        credit[lane] = 1'b1;
      end
    end
    nrm_credit = credit;
  endtask

  // context words, one job at a time, each once its lane has finished the previous job
  task automatic drive_cfg(input bit taken);
    int lane;
    int first;
    int count;
    logic [71:0] word;

    if (taken && stopping) begin
      old_next[stop_lane] = received[stop_lane];
      old_end[stop_lane] = word_end[stop_lane];
      word_end[stop_lane] = received[stop_lane];
      started[stop_lane] = 1'b0;
      stopping = 1'b0;
      stop_lane = -1;
      stops++;
      fast_cfg = 1'b1;
    end else if (taken) begin
      word = cfg_words[cfg_index];
      if (word[69:64] == 6'd63) begin
        lane = int'(word[71:70]);
        started[lane] = word[0];
        start_cycle[lane] = cycle;
        if (!word[0]) begin
          word_end[lane] = received[lane];
        end
      end
      cfg_index++;
    end
    // discard in the middle of a job
    if (!sending && stop_lane >= 0 && received[stop_lane] >= stop_at) begin
      stopping = 1'b1;
    end

    // a job that ends in a reset runs alone, and nothing follows it until the reset
    if (!sending && !stopping && job < JOB_COUNT && reset_lane < 0 && stop_lane < 0) begin
      lane = int'(jobs[job][193:192]);
      if (lane_free(lane) && (jobs[job][63:32] == 0 || all_free())) begin
        first = int'(jobs[job][191:160]);
        count = int'(jobs[job][159:128]);
        if (cfg_index != first) begin
          fail("job vectors out of order");
        end
        received[lane] = int'(jobs[job][127:96]);
        word_end[lane] = received[lane] + int'(jobs[job][95:64]);
        started[lane] = 1'b0;
        if (jobs[job][63:32] != 0) begin
          reset_lane = lane;
          reset_at = received[lane] + int'(jobs[job][63:32]);
        end
        if (jobs[job][31:0] != 0) begin
          stop_lane = lane;
          stop_at = received[lane] + int'(jobs[job][31:0]);
        end
        sending = 1'b1;
      end
    end
    if (sending && cfg_index == int'(jobs[job][191:160]) + int'(jobs[job][159:128])) begin
      sending = 1'b0;
      fast_cfg = 1'b0;
      job++;
    end
    if (stopping) begin
      cfg_valid = 1'b1;
      cfg_lane = 2'(stop_lane);
      cfg_addr = 6'd63;
      cfg_data = 64'd0;
    end else if (sending && (fast_cfg || $urandom_range(99) < 70)) begin
      word = cfg_words[cfg_index];
      cfg_valid = 1'b1;
      cfg_lane = word[71:70];
      cfg_addr = word[69:64];
      cfg_data = word[63:0];
    end else begin
      cfg_valid = 1'b0;
      cfg_lane = 'x;
      cfg_addr = 'x;
      cfg_data = 'x;
    end
  endtask

  initial begin
    bit taken;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    if (!$value$plusargs("table=%s", table_file)) begin
      $fatal(1, "no +table=FILE");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh(table_file, table_words);
    $readmemh({directory, "/cfg.hex"}, cfg_words);
    $readmemh({directory, "/jobs.hex"}, jobs);
    $readmemh({directory, "/expected.hex"}, expected);
    if ($isunknown(table_words[127]) || $isunknown(cfg_words[CFG_COUNT - 1])
        || $isunknown(jobs[JOB_COUNT - 1]) || $isunknown(expected[EXPECTED_COUNT - 1])) begin
      $fatal(1, "vectors incomplete");
    end

    consume_percent[0] = 100;
    consume_percent[1] = 60;
    consume_percent[2] = 15;
    consume_percent[3] = 35;
    for (int lane = 0; lane < LANES; lane++) begin
      received[lane] = 0;
      word_end[lane] = 0;
      old_next[lane] = 0;
      old_end[lane] = 0;
      started[lane] = 1'b0;
      last_served[lane] = -100;
      buffered[lane] = 0;
    end

    // nothing accepted in reset, and the generator reported busy
    repeat (4) begin
      @(posedge clk);
      cycle++;
      if (cycle > 2 && (cfg_ready !== 1'b0 || tbl_busy !== 1'b1 || nrm_valid !== 4'd0)) begin
        fail("port active during reset");
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) begin
      @(posedge clk);
      cycle++;
    end
    if (tbl_busy !== 1'b0) begin
      fail("tbl_busy high after reset with no context");
    end

    // table load into both channels
    for (int entry = 0; entry < 128; entry++) begin
      @(posedge clk);
      cycle++;
      if (tbl_busy) begin
        fail("tbl_busy high during the table load");
      end
      @(negedge clk);
      tbl_valid = 1'b1;
      tbl_addr = 7'(entry);
      tbl_data = table_words[entry];
    end
    @(posedge clk);
    cycle++;
    @(negedge clk);
    tbl_valid = 1'b0;

    // jobs
    while (job < JOB_COUNT || sending || !all_free()) begin
      @(posedge clk);
      cycle++;
      taken = cfg_valid && cfg_ready;
      check_outputs();
      if (reset_lane >= 0 && !sending && received[reset_lane] >= reset_at) begin
        reset_generator();
        continue;
      end
      @(negedge clk);
      return_credits();
      drive_cfg(taken);
      if (cycle > TIMEOUT) begin
        $fatal(1, "time-out with lanes at %0d %0d %0d %0d of %0d %0d %0d %0d", received[0], received[1],
               received[2], received[3], word_end[0], word_end[1], word_end[2], word_end[3]);
      end
    end

    // no further word, and the generator idle
    repeat (50) begin
      @(posedge clk);
      cycle++;
      check_outputs();
      @(negedge clk);
      return_credits();
    end
    if (tbl_busy !== 1'b0) begin
      fail("tbl_busy still high after the last word");
    end
    if (scan_out !== 4'd0) begin
      fail("scan_out not tied low");
    end

    if (resets != 1) begin
      fail("the reset in mid-traffic did not happen");
    end
    if (stops != 1) begin
      fail("the discard in mid-job did not happen");
    end
    if (old_words > 8) begin
      fail($sformatf("%0d words of a discarded job arrived after the discard", old_words));
    end
    $display("normgen: %0d words of the discarded job arrived after the discard", old_words);
    if (window_cycles < 200) begin
      fail($sformatf("full-rate window of %0d cycles is too short to measure", window_cycles));
    end else if (window_words * 100 < window_cycles * 99) begin
      fail($sformatf("%0d words in %0d cycles with four lanes at full rate", window_words, window_cycles));
    end
    $display("normgen: %0d words in %0d cycles with four lanes at full rate", window_words, window_cycles);
    $display("normgen: %0d words checked in %0d cycles, %0d reset in mid-traffic", checked, cycle, resets);
    if (errors != 0) begin
      $fatal(1, "normgen: %0d errors", errors);
    end
    $display("normgen: PASS");
    $finish;
  end

endmodule
