// Job boundary probe: back-to-back jobs on every lane, timed at each lane's issue.
`timescale 1ns/1ps
module mcg_boundary_probe;

  import mcg_pkg::*;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_JOBS = 64;
  localparam int WATCHDOG = 2000000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_clk_en = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic         job_last = 1'b0;
  logic [127:0] job_data = '0;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [3:0]   scan_out;

  mcg_top dut (
    .clk (clk), .rst_n (rst_n), .axi_clk_en (axi_clk_en), .axi_rst_n (axi_rst_n),
    .job_valid (job_valid), .job_ready (job_ready), .job_last (job_last), .job_data (job_data),
    .res_valid (res_valid), .res_ready (1'b1), .res_last (res_last), .res_data (res_data),
    .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (s_axi_awready), .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid), .s_axi_wready (s_axi_wready), .s_axi_wdata (s_axi_wdata),
    .s_axi_wstrb (4'hF),
    .s_axi_bvalid (s_axi_bvalid), .s_axi_bready (1'b1), .s_axi_bresp (s_axi_bresp),
    .s_axi_arvalid (1'b0), .s_axi_arready (s_axi_arready), .s_axi_araddr (12'd0),
    .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (1'b1), .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp),
    .scan_en (1'b0), .scan_in (4'd0), .scan_out (scan_out)
  );

  always #0.625 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change a little after each edge, so they never race the design's
  // own edges.
  always @(posedge clk) begin
    #0.15;
    axi_clk_en = ~axi_clk_en;
  end

  task automatic fail(input string message);
    $display("PROBE FAIL %0s", message);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
    end
  end

  // AXI register writes
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    address_taken = 1'b0;
    data_taken = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    while (!(address_taken && data_taken)) begin
      do @(negedge clk); while (axi_clk_en !== 1'b1);
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
      @(posedge clk);
      #0.15;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    do @(negedge clk); while (!(axi_clk_en === 1'b1 && s_axi_bvalid === 1'b1));
    if (s_axi_bresp !== 2'd0) begin
      fail($sformatf("write of %08h to %03h answered %0d", data, address, s_axi_bresp));
    end
    @(posedge clk);
    #0.15;
  endtask

  // inverse-CDF table over the register window
  logic [63:0] table_words [128];

  task automatic load_table();
    $readmemh("tests/cases/icdf_table.hex", table_words);
    axi_write(12'h008, 32'h1);
    while (dut.u_axi.grant !== 1'b1) begin
      @(posedge clk);
      #0.15;
    end
    for (int entry = 0; entry < 128; entry++) begin
      axi_write(12'h800 + 12'(8 * entry), table_words[entry][31:0]);
      axi_write(12'h804 + 12'(8 * entry), table_words[entry][63:32]);
    end
    axi_write(12'h008, 32'h0);
  endtask

  // descriptors, in the testbench's file format
  logic [135:0] job_words [MAX_WORDS];
  int word_count;
  int job_count;

  task automatic read_jobs();
    string path;
    if (!$value$plusargs("jobs=%s", path)) begin
      fail("no +jobs file given");
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      job_words[i] = '0;
    end
    $readmemh(path, job_words);
    if (job_words[0][135:128] !== 8'hFE) begin
      fail($sformatf("cannot read descriptors from %0s", path));
    end
    word_count = int'(job_words[0][31:0]);
    job_count = 0;
    for (int i = 1; i <= word_count; i++) begin
      if (job_words[i][128]) job_count++;
    end
    if (job_count > MAX_JOBS) begin
      fail($sformatf("%0d jobs, at most %0d", job_count, MAX_JOBS));
    end
  endtask

  // Every word is offered as soon as the previous one is taken.
  task automatic send_jobs();
    for (int i = 1; i <= word_count; i++) begin
      job_valid = 1'b1;
      job_data = job_words[i][127:0];
      job_last = job_words[i][128];
      do @(negedge clk); while (job_ready !== 1'b1);
      @(posedge clk);
      #0.15;
    end
    job_valid = 1'b0;
  endtask

  // per-lane event times
  logic [3:0] issue;
  logic [3:0] final_issue;
  logic [3:0] started;
  logic [3:0] finished;
  logic [3:0] word_in;
  logic [3:0] claimed;
  logic [3:0] free;

  assign issue[0] = dut.u_lane0.u_ctrl.issue;
  assign issue[1] = dut.u_lane1.u_ctrl.issue;
  assign issue[2] = dut.u_lane2.u_ctrl.issue;
  assign issue[3] = dut.u_lane3.u_ctrl.issue;
  assign final_issue[0] = dut.u_lane0.u_ctrl.issue && dut.u_lane0.u_ctrl.final_token;
  assign final_issue[1] = dut.u_lane1.u_ctrl.issue && dut.u_lane1.u_ctrl.final_token;
  assign final_issue[2] = dut.u_lane2.u_ctrl.issue && dut.u_lane2.u_ctrl.final_token;
  assign final_issue[3] = dut.u_lane3.u_ctrl.issue && dut.u_lane3.u_ctrl.final_token;
  assign started[0] = dut.u_lane0.u_ctrl.job_start;
  assign started[1] = dut.u_lane1.u_ctrl.job_start;
  assign started[2] = dut.u_lane2.u_ctrl.job_start;
  assign started[3] = dut.u_lane3.u_ctrl.job_start;
  assign finished[0] = dut.u_lane0.sts_done;
  assign finished[1] = dut.u_lane1.sts_done;
  assign finished[2] = dut.u_lane2.sts_done;
  assign finished[3] = dut.u_lane3.sts_done;
  assign word_in[0] = dut.u_lane0.u_nrmbuf.in_valid;
  assign word_in[1] = dut.u_lane1.u_nrmbuf.in_valid;
  assign word_in[2] = dut.u_lane2.u_nrmbuf.in_valid;
  assign word_in[3] = dut.u_lane3.u_nrmbuf.in_valid;
  assign free = dut.u_seq.free;

  // normal words held in each lane's buffer
  logic [3:0][4:0] held;

  assign held[0] = dut.u_lane0.u_nrmbuf.count;
  assign held[1] = dut.u_lane1.u_nrmbuf.count;
  assign held[2] = dut.u_lane2.u_nrmbuf.count;
  assign held[3] = dut.u_lane3.u_nrmbuf.count;

  for (genvar lane = 0; lane < 4; lane++) begin : g_claim
    assign claimed[lane] = dut.u_seq.claim && dut.u_seq.pick == 2'(lane);
  end

  int jobs_started [4];
  int jobs_finished [4];
  int steps [4];
  int first_issue [4];
  int last_issue [4];

  // boundary marks of the job now starting on each lane
  int mark_last [4];
  int mark_done [4];
  int mark_free [4];
  int mark_claim [4];
  int mark_start [4];
  int mark_word [4];
  int mark_tail [4];
  int word_arrived [4];
  int idle_sum [4];
  int crossed [4];
  longint held_sum [4];
  bit waiting_issue [4];
  bit waiting_word [4];
  bit waiting_free [4];

  int boundaries;
  int idle_total;
  int idle_max;

  // Every issue is one frame token, a pair of paths for one underlying, and
  // starts two path-underlying-steps.
  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (finished[lane] === 1'b1) begin
        jobs_finished[lane]++;
        mark_done[lane] = cycle;
        waiting_free[lane] = 1'b1;
      end
      if (waiting_free[lane] && free[lane] === 1'b1) begin
        mark_free[lane] = cycle;
        waiting_free[lane] = 1'b0;
      end
      if (claimed[lane] === 1'b1) begin
        mark_claim[lane] = cycle;
      end
      if (started[lane] === 1'b1) begin
        jobs_started[lane]++;
        mark_start[lane] = cycle;
        waiting_word[lane] = 1'b1;
      end
      if (word_in[lane] === 1'b1) begin
        word_arrived[lane] = cycle;
        if (waiting_word[lane]) begin
          mark_word[lane] = cycle;
          waiting_word[lane] = 1'b0;
        end
      end
      if (issue[lane] === 1'b1) begin
        if (steps[lane] == 0) begin
          first_issue[lane] = cycle;
        end
        if (waiting_issue[lane]) begin
          waiting_issue[lane] = 1'b0;
          report_boundary(lane, cycle);
        end
        steps[lane] += 2;
        held_sum[lane] += longint'(held[lane]);
        last_issue[lane] = cycle;
      end

      // the next issue on this lane is the first of its next job
      if (final_issue[lane] === 1'b1) begin
        mark_last[lane] = cycle;
        mark_tail[lane] = cycle - word_arrived[lane];
        waiting_issue[lane] = 1'b1;
      end
    end
  end

  // A lane at full rate issues once a frame, so the idle cycles of a
  // boundary are the gap between the two issues less one frame.
  function automatic void report_boundary(input int lane, input int now);
    int idle;
    idle = now - mark_last[lane] - FRAME_CYCLES;
    boundaries++;
    idle_total += idle;
    idle_sum[lane] += idle;
    crossed[lane]++;
    if (idle > idle_max) idle_max = idle;
    $display("PROBE gap lane=%0d boundary=%0d idle=%0d drain=%0d report=%0d wait=%0d load=%0d normals=%0d first_word=%0d tail=%0d",
             lane, crossed[lane], idle,
             mark_done[lane] - mark_last[lane],
             mark_free[lane] - mark_done[lane],
             mark_claim[lane] - mark_free[lane],
             mark_start[lane] - mark_claim[lane],
             now - mark_start[lane],
             mark_word[lane] - mark_start[lane],
             mark_tail[lane]);
  endfunction

  initial begin
    string size;
    real lane_rate;
    real rate;
    real full_rate;
    int cycles;
    int stall;

    if (!$value$plusargs("size=%s", size)) begin
      size = "unnamed";
    end
    for (int lane = 0; lane < 4; lane++) begin
      jobs_started[lane] = 0;
      jobs_finished[lane] = 0;
      steps[lane] = 0;
      waiting_issue[lane] = 1'b0;
      waiting_word[lane] = 1'b0;
      waiting_free[lane] = 1'b0;
      word_arrived[lane] = 0;
      idle_sum[lane] = 0;
      crossed[lane] = 0;
      held_sum[lane] = 0;
    end
    boundaries = 0;
    idle_total = 0;
    idle_max = 0;

    read_jobs();

    repeat (8) @(posedge clk);
    #0.15;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    while (job_ready !== 1'b1) begin
      @(posedge clk);
      #0.15;
    end
    load_table();

    send_jobs();
    while (jobs_finished[0] + jobs_finished[1] + jobs_finished[2] + jobs_finished[3] < job_count) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    // rate of each lane from its first step to its last
    rate = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (jobs_started[lane] < 2) begin
        fail($sformatf("lane %0d ran %0d jobs, so it saw no boundary", lane, jobs_started[lane]));
      end
      cycles = last_issue[lane] - first_issue[lane] + FRAME_CYCLES;
      stall = cycles - idle_sum[lane] - steps[lane] / 2 * FRAME_CYCLES;
      lane_rate = real'(steps[lane]) / real'(cycles);
      rate += lane_rate;
      $display("PROBE lane lane=%0d jobs=%0d steps=%0d cycles=%0d stall=%0d held=%0.2f steps_per_cycle=%0.4f",
               lane, jobs_started[lane], steps[lane], cycles, stall,
               real'(held_sum[lane]) / real'(steps[lane] / 2), lane_rate);
    end
    full_rate = real'(FMA_PIPES);
    $display("PROBE boundary pipes=%0d size=%0s jobs=%0d boundaries=%0d idle_max=%0d idle_mean=%0.1f steps_per_cycle=%0.4f loss_pct=%0.2f",
             FMA_PIPES, size, job_count, boundaries, idle_max, real'(idle_total) / real'(boundaries), rate,
             100.0 * (1.0 - rate / full_rate));
    $finish;
  end

endmodule
