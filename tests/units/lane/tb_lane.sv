// Lane testbench: runs the jobs of vectors.py and checks every update word.
`timescale 1ns / 1ps

module tb_lane;

  `include "sizes.svh"

  localparam int NRM_CREDITS = 16;
  localparam int TIMEOUT = 200000;
  localparam int WATCHDOG = 1000000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        job_valid = 1'b0;
  logic        job_ready;
  logic        job_last = 1'b0;
  logic [63:0] job_data = '0;
  logic        nrm_valid = 1'b0;
  logic [63:0] nrm_data = '0;
  logic        nrm_credit;
  logic        upd_valid;
  logic        upd_ready = 1'b0;
  logic [63:0] upd_data;
  logic [7:0]  upd_pos;
  logic [2:0]  upd_greek;
  logic        sts_busy;
  logic        sts_done;
  logic [7:0]  sts_tag;
  logic [3:0]  scan_out;

  logic [55:0] jobs [JOB_COUNT];
  logic [64:0] words [WORD_COUNT];
  logic [63:0] normals [NORMAL_COUNT];
  logic [74:0] updates [UPDATE_COUNT];

  int          cycle = 0;
  int          errors = 0;
  int          job_index = -1;
  logic [7:0]  job_mode = '0;
  int          normal_first = 0;
  int          normal_end = 0;
  int          normal_next = 0;
  int          credits = NRM_CREDITS;
  int          update_first = 0;
  int          update_end = 0;
  int          update_next = 0;
  int          done_count = 0;
  bit          feeding = 1'b0;

  int          loop_min = 1 << 30;
  int          loop_max = 0;
  int          read_cycle [2][256];
  bit          read_pending [2][256];

  bit          window = 1'b0;
  int          window_issues = 0;
  int          window_first = -1;
  int          window_last = 0;
  int          stall_frames = 0;

  always #0.625 clk = ~clk;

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

  // The testbench drives and samples at the falling edge, so every value it
  // sees is the one the lane sees at the next rising edge.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("LANE TEST FAILED: watchdog at cycle %0d in job %0d", cycle, job_index);
      $fatal(1);
    end
  end

  // normal source: credits, at most one word every four cycles
  initial begin
    int gap;
    gap = 0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        credits = NRM_CREDITS;
        nrm_valid = 1'b0;
        gap = 0;
      end else begin
        if (nrm_credit) begin
          credits++;
        end
        if (credits > NRM_CREDITS) begin
          fail($sformatf("lane returned more credits than words sent"));
        end
        gap++;
        if (feeding && normal_next < normal_end && credits > 0 && gap >= 4
            && (!job_mode[1] || $urandom_range(0, 7) == 0)) begin
          nrm_valid = 1'b1;
          nrm_data = normals[normal_next];
          normal_next++;
          credits--;
          gap = 0;
        end else begin
          nrm_valid = 1'b0;
          nrm_data = {$urandom, $urandom};
        end
      end
    end
  end

  // update sink and checker
  initial begin
    bit ready_now;
    forever begin
      @(negedge clk);
      ready_now = job_mode[0] ? 1'($urandom_range(0, 1)) : 1'b1;
      upd_ready = ready_now;
      if (rst_n && upd_valid && ready_now) begin
        if (job_mode[3]) begin
        end else if (update_next >= update_end) begin
          fail($sformatf("job %0d: unexpected update greek %0d pos %0d data %016x", job_index, upd_greek, upd_pos, upd_data));
        end else begin
          if ({upd_greek, upd_pos, upd_data} !== updates[update_next]) begin
            fail($sformatf("job %0d update %0d: got greek %0d pos %0d data %016x, expected greek %0d pos %0d data %016x",
                   job_index, update_next - update_first, upd_greek, upd_pos, upd_data,
                   updates[update_next][74:72], updates[update_next][71:64], updates[update_next][63:0]));
          end
          update_next++;
        end
      end
      if (rst_n && sts_done) begin
        done_count++;
      end
    end
  end

  // The loop and issue-rate probes need the RTL's hierarchy, so a netlist run
  // checks the update words alone.
`ifndef GATES
  // path-state loop: cycles from the read of an entry to its write-back
  always @(negedge clk) begin
    if (!rst_n) begin
      foreach (read_pending[side, address]) begin
        read_pending[side][address] = 1'b0;
      end
    end else begin
      if (dut.u_path.u_state_even.rd_en) begin
        read_cycle[0][dut.u_path.u_state_even.rd_addr] = cycle;
        read_pending[0][dut.u_path.u_state_even.rd_addr] = 1'b1;
      end
      if (dut.u_path.u_state_odd.rd_en) begin
        read_cycle[1][dut.u_path.u_state_odd.rd_addr] = cycle;
        read_pending[1][dut.u_path.u_state_odd.rd_addr] = 1'b1;
      end
      if (dut.u_path.u_state_even.wr_en && read_pending[0][dut.u_path.u_state_even.wr_addr]) begin
        loop_min = min(loop_min, cycle - read_cycle[0][dut.u_path.u_state_even.wr_addr]);
        loop_max = max(loop_max, cycle - read_cycle[0][dut.u_path.u_state_even.wr_addr]);
        read_pending[0][dut.u_path.u_state_even.wr_addr] = 1'b0;
      end
      if (dut.u_path.u_state_odd.wr_en && read_pending[1][dut.u_path.u_state_odd.wr_addr]) begin
        loop_min = min(loop_min, cycle - read_cycle[1][dut.u_path.u_state_odd.wr_addr]);
        loop_max = max(loop_max, cycle - read_cycle[1][dut.u_path.u_state_odd.wr_addr]);
        read_pending[1][dut.u_path.u_state_odd.wr_addr] = 1'b0;
      end
    end
  end

  // issue rate in the throughput job
  always @(negedge clk) begin
    if (rst_n && window && dut.u_ctrl.frame_end) begin
      if (dut.u_ctrl.issue) begin
        if (window_first < 0) begin
          window_first = cycle;
        end
        window_last = cycle;
        window_issues++;
      end else if (window_first >= 0 && dut.u_ctrl.state == 2'd1) begin
        stall_frames++;
      end
    end
  end

`endif

  function automatic void fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic int min(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max(int a, int b);
    return a > b ? a : b;
  endfunction

  task automatic reset_lane(int length);
    rst_n = 1'b0;
    repeat (length) begin
      @(negedge clk);
      if (job_ready || upd_valid || sts_done || nrm_credit) begin
        fail($sformatf("port active in reset"));
      end
    end
    rst_n = 1'b1;
  endtask

  task automatic send_words(int first, int count);
    for (int i = first; i < first + count; i++) begin
      while ($urandom_range(0, 3) == 0) begin
        @(negedge clk);
      end
      job_valid = 1'b1;
      job_last = words[i][64];
      job_data = words[i][63:0];
      while (!job_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      job_valid = 1'b0;
      job_data = {$urandom, $urandom};
    end
  endtask

  initial begin
    int word_first;
    int waited;
    $readmemh("jobs.hex", jobs);
    $readmemh("words.hex", words);
    $readmemh("normals.hex", normals);
    $readmemh("updates.hex", updates);

    reset_lane(4);
    word_first = 0;

    for (int j = 0; j < JOB_COUNT; j++) begin
      logic [15:0] word_count;
      int          normal_count;
      int          update_count;
      int          done_before;
      word_count = jobs[j][47:32];
      normal_count = int'(jobs[j][31:16]);
      update_count = int'(jobs[j][15:0]);

      @(negedge clk);
      job_index = j;
      job_mode = jobs[j][55:48];
      normal_end = normal_first + normal_count;
      normal_next = normal_first;
      update_first = update_next;
      update_end = update_next + update_count;
      done_before = done_count;
      feeding = 1'b1;
      window = job_mode[4];

      if (job_mode[7]) begin
        // reset half way through the job words
        send_words(word_first, int'(word_count) / 2);
        reset_lane(4);
        word_first += int'(word_count);
        feeding = 1'b0;
        $display("job %0d dropped by a reset during intake", j);
        continue;
      end
      send_words(word_first, int'(word_count));
      word_first += int'(word_count);
      @(negedge clk);
      if (sts_tag != 8'(j + 1)) begin
        fail($sformatf("job %0d: sts_tag %0d", j, sts_tag));
      end

      if (job_mode[2]) begin
        // discarded job: the lane goes idle at once
        repeat (4) @(negedge clk);
        if (sts_busy || !job_ready) begin
          fail($sformatf("job %0d: lane not idle after a discard", j));
        end
      end else if (job_mode[3]) begin
        // reset in the middle of the run
        repeat (400) @(negedge clk);
        if (!sts_busy) begin
          fail($sformatf("job %0d: lane idle before the reset", j));
        end
        feeding = 1'b0;
        reset_lane(4);
        update_next = update_end;
        @(negedge clk);
        if (sts_busy) begin
          fail($sformatf("job %0d: lane busy after reset", j));
        end
      end else begin
        waited = 0;
        while (done_count == done_before && waited < TIMEOUT) begin
          @(negedge clk);
          waited++;
        end
        if (waited >= TIMEOUT) begin
          fail($sformatf("job %0d: no sts_done after %0d cycles, %0d of %0d updates", j, waited,
                 update_next - update_first, update_count));
          break;
        end
        if (update_next != update_end) begin
          fail($sformatf("job %0d: sts_done after %0d of %0d updates", j, update_next - update_first, update_count));
        end
        if (normal_next != normal_end) begin
          fail($sformatf("job %0d: %0d normal words left", j, normal_end - normal_next));
        end
        @(negedge clk);
        if (sts_busy) begin
          fail($sformatf("job %0d: sts_busy high after sts_done", j));
        end
      end

`ifndef GATES
      if (job_mode[4]) begin
        window = 1'b0;
        $display("FIGURE steps_per_cycle %0.4f (%0d frames issued in %0d cycles, %0d stalled frames)",
                 2.0 * window_issues / (window_last - window_first + mcg_pkg::FRAME_CYCLES), window_issues,
                 window_last - window_first + mcg_pkg::FRAME_CYCLES, stall_frames);
        $display("FIGURE fma_pipes %0d", mcg_pkg::FMA_PIPES);
      end
`endif

      feeding = 1'b0;
      normal_first += normal_count;
      $display("job %0d done at cycle %0d: %0d updates checked", j, cycle, update_next - update_first);
    end

`ifndef GATES
    $display("FIGURE path_loop_cycles min %0d max %0d", loop_min, loop_max);
    if (loop_max > 16 || loop_min < 1) begin
      fail($sformatf("path-state loop outside 1 to 16 cycles"));
    end
    if (window_issues == 0) begin
      fail($sformatf("throughput window saw no issue"));
    end
`endif
    if (errors != 0) begin
      $display("LANE TEST FAILED: %0d errors", errors);
      $fatal(1);
    end
    $display("LANE TEST PASSED: %0d jobs, %0d updates", JOB_COUNT, UPDATE_COUNT);
    $finish;
  end

endmodule
