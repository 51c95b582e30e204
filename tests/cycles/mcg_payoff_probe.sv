// Payoff probe: jobs one at a time on an idle engine, timed from descriptor to done record.
`timescale 1ns/1ps
module mcg_payoff_probe;

  import mcg_pkg::*;

  localparam int MAX_WORDS = 256;
  localparam int MAX_JOBS = 8;
  localparam int WATCHDOG = 100000;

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
    if (word_count >= MAX_WORDS) begin
      fail($sformatf("%0d descriptor words, at most %0d", word_count, MAX_WORDS - 1));
    end
    job_count = 0;
    for (int i = 1; i <= word_count; i++) begin
      if (job_words[i][128]) job_count++;
    end
    if (job_count == 0 || job_count > MAX_JOBS) begin
      fail($sformatf("%0d jobs, 1 to %0d allowed", job_count, MAX_JOBS));
    end
  endtask

  // descriptor and record events
  int last_taken;
  int done_cycle;
  int done_count;
  int error_count;
  logic [7:0] done_tag;
  logic [1:0] done_lane;
  logic record_head = 1'b1;

  always @(posedge clk) begin
    if (job_valid && job_ready === 1'b1 && job_last) begin
      last_taken = cycle;
    end
    if (res_valid === 1'b1) begin
      if (record_head && res_data[3:0] == 4'd1) begin
        done_cycle = cycle;
        done_tag = res_data[15:8];
        done_lane = res_data[25:24];
        done_count++;
      end else if (record_head) begin
        error_count++;
      end
      record_head = res_last;
    end
  end

  // one packet, each word offered as soon as the previous one is taken
  task automatic send_packet(inout int word);
    bit last;
    do begin
      last = job_words[word][128];
      job_valid = 1'b1;
      job_data = job_words[word][127:0];
      job_last = last;
      do @(negedge clk); while (job_ready !== 1'b1);
      @(posedge clk);
      #0.15;
      word++;
    end while (!last);
    job_valid = 1'b0;
  endtask

  initial begin
    int word;
    int expected;
    logic [127:0] head;

    done_count = 0;
    error_count = 0;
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

    word = 1;
    for (int job = 0; job < job_count; job++) begin
      // every lane idle, so the job takes lane 0
      while (dut.u_seq.free !== 4'hF) begin
        @(posedge clk);
        #0.15;
      end

      head = job_words[word][127:0];
      expected = done_count + 1;
      send_packet(word);
      while (done_count < expected && error_count == 0) begin
        @(posedge clk);
        #0.15;
      end
      if (error_count != 0) begin
        fail($sformatf("job %0d answered with a record other than done", job));
      end
      if (done_tag !== head[15:8]) begin
        fail($sformatf("job %0d: done record of tag %0d, sent %0d", job, done_tag, head[15:8]));
      end

      $display("PROBE job pipes=%0d tag=%0d lane=%0d underlyings=%0d paths=%0d batches=%0d steps=%0d cycles=%0d",
               FMA_PIPES, done_tag, done_lane, head[27:24], head[38:32], head[55:40], head[62:56],
               done_cycle - last_taken);
    end
    $display("PROBE end pipes=%0d jobs=%0d", FMA_PIPES, job_count);
    $finish;
  end

endmodule
