// Unit testbench of mcg_top with behavioural lanes and generator.
`timescale 1ps / 1ps

module tb_top;

  import stub_pkg::*;

  localparam int PERIOD = 1250;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_clk_en = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic         job_last = 1'b0;
  logic [127:0] job_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic         res_last;
  logic [63:0]  res_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  mcg_top dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // the fabric's AXI phase
  always @(posedge clk) begin
    axi_clk_en <= #1 !axi_clk_en;
  end

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // AXI master, on the AXI clock like the fabric's own
  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } axi_request_t;

  typedef struct {
    logic        write;
    logic [1:0]  resp;
    logic [31:0] data;
  } axi_response_t;

  axi_request_t  axi_requests [$];
  axi_response_t axi_responses [$];
  logic          axi_busy;
  logic          hold_responses = 1'b0;

  always_ff @(posedge dut.axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid  <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready  <= 1'b0;
      s_axi_rready  <= 1'b0;
      axi_busy      <= 1'b0;
    end else begin
      s_axi_bready <= !hold_responses;
      s_axi_rready <= !hold_responses;
      if (s_axi_awvalid && s_axi_awready) begin
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        s_axi_wvalid <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arvalid <= 1'b0;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        axi_responses.push_back('{1'b1, s_axi_bresp, 32'd0});
        axi_busy <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        axi_responses.push_back('{1'b0, s_axi_rresp, s_axi_rdata});
        axi_busy <= 1'b0;
      end
      if (!axi_busy && axi_requests.size() != 0) begin
        axi_request_t request;
        request = axi_requests.pop_front();
        axi_busy <= 1'b1;
        if (request.write) begin
          s_axi_awvalid <= 1'b1;
          s_axi_awaddr  <= request.addr;
          s_axi_wvalid  <= 1'b1;
          s_axi_wdata   <= request.data;
          s_axi_wstrb   <= request.strb;
        end else begin
          s_axi_arvalid <= 1'b1;
          s_axi_araddr  <= request.addr;
        end
      end
    end
  end

  task automatic axi_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, output axi_response_t response);
    int waited;
    axi_requests.push_back('{write, addr, data, strb});
    waited = 0;
    while (axi_responses.size() == 0) begin
      cycles(1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no AXI response to address %h", addr));
        response = '{write, 2'd3, 32'd0};
        return;
      end
    end
    response = axi_responses.pop_front();
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expect_resp);
    axi_response_t response;
    axi_access(1'b1, addr, data, 4'hF, response);
    if (response.resp != expect_resp) begin
      fail($sformatf("write %h: bresp %0d, expected %0d", addr, response.resp, expect_resp));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expect_resp);
    axi_response_t response;
    axi_access(1'b0, addr, 32'd0, 4'h0, response);
    if (response.resp != expect_resp) begin
      fail($sformatf("read %h: rresp %0d, expected %0d", addr, response.resp, expect_resp));
    end
    data = response.data;
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data, 2'd0);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
    end
  endtask

  // descriptor driver with random gaps
  typedef logic [127:0] packet_t [$];

  packet_t job_queue [$];
  logic    job_gaps = 1'b1;
  int      job_words_sent = 0;
  int      job_word_limit = -1;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (job_queue.size() != 0) begin
        packet_t packet;
        packet = job_queue.pop_front();
        for (int w = 0; w < packet.size(); w++) begin
          while ((job_gaps && $urandom_range(0, 3) == 0)
                 || (job_word_limit >= 0 && job_words_sent >= job_word_limit)) begin
            job_valid = 1'b0;
            @(posedge clk);
            #1;
          end
          job_valid = 1'b1;
          job_data = packet[w];
          job_last = (w == packet.size() - 1);
          do begin
            @(posedge clk);
          end while (!job_ready);
          #1;
          job_valid = 1'b0;
          job_words_sent++;
        end
      end
    end
  end

  // result collector with back-pressure
  logic [63:0] record_words [$];
  typedef logic [63:0] record_t [$];
  record_t     records [$];
  logic        res_stall = 1'b1;

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      record_words.push_back(res_data);
      if (res_last) begin
        records.push_back(record_words);
        record_words.delete();
      end
    end
    res_ready <= #1 !(res_stall && $urandom_range(0, 2) == 0);
  end

  // interface rules that hold in every test
  int  rst_low_cycles = 0;
  int  rst_high_cycles = 1000;

  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_cycles <= rst_low_cycles + 1;
      rst_high_cycles <= 0;
    end else begin
      rst_low_cycles <= 0;
      rst_high_cycles <= rst_high_cycles + 1;
    end
    if ((rst_low_cycles >= 4 || (rst_n && rst_high_cycles < 256)) && rst_high_cycles < 100000) begin
      if (job_ready || res_valid) begin
        fail("job_ready or res_valid high in core reset or clear");
      end
    end
    if ((rst_low_cycles >= 6 || (rst_n && rst_high_cycles < 256))) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        fail("AXI ready high in core reset or clear");
      end
    end
    if (dut.u_normgen.bad_table_writes != 0) begin
      fail("table write while the generator was busy");
    end
  end

  // expected values
  function automatic logic [63:0] rotl1(input logic [63:0] value);
    return {value[62:0], value[63]};
  endfunction

  function automatic logic [63:0] update_value(input packet_t packet, input int greek, input int batch);
    logic [63:0] lane_digest;
    logic [63:0] gen_digest;
    lane_digest = '0;
    for (int w = 0; w < packet.size(); w++) begin
      lane_digest = rotl1(lane_digest) ^ packet[w][63:0];
      lane_digest = rotl1(lane_digest) ^ packet[w][127:64];
    end
    gen_digest = packet[0][63:0] * 64'd2 + packet[0][127:64];
    for (int u = 0; u < int'(packet[0][27:24]); u++) begin
      gen_digest += packet[7 + 3 * u][63:0] * 64'(17 + 2 * u);
      gen_digest += packet[7 + 3 * u][127:64] * 64'(18 + 2 * u);
    end
    return lane_digest + 64'(NORMALS) * gen_digest + 64'(NORMALS * (NORMALS - 1) / 2)
         + 64'(greek) + 64'(16 * batch);
  endfunction

  logic [63:0] model_sums [8][256];

  function automatic void model_run(input packet_t packet);
    int position;
    int batches;
    position = int'(packet[0][23:16]);
    batches = int'(packet[0][55:40]);
    for (int b = 0; b < batches; b++) begin
      for (int g = 0; g < 8; g++) begin
        model_sums[g][position] += update_value(packet, g, b);
      end
    end
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // a legal run descriptor
  function automatic packet_t make_run(input int tag, input int position, input int underlyings,
                                       input int batches, input int steps);
    packet_t packet;
    logic [127:0] word;
    word = random_word();
    word[3:0] = 4'd1;
    word[7:4] = 4'd0;
    word[15:8] = 8'(tag);
    word[23:16] = 8'(position);
    word[27:24] = 4'(underlyings);
    word[31:28] = 4'd0;
    word[38:32] = 7'd16;
    word[39] = 1'b0;
    word[55:40] = 16'(batches);
    word[62:56] = 7'(steps);
    word[63] = 1'b0;
    packet.push_back(word);
    word = random_word();
    word[63:0] = word[63:0] & ((steps >= 64) ? '1 : ((64'd1 << steps) - 64'd1));
    packet.push_back(word);
    packet.push_back(random_word());
    packet.push_back(random_word());
    word = random_word();
    word[119:117] = 3'd0;
    word[127:125] = 3'd0;
    packet.push_back(word);
    for (int u = 0; u < underlyings; u++) begin
      packet.push_back(random_word());
      packet.push_back(random_word());
      word = random_word();
      word[127:80] = '0;
      packet.push_back(word);
    end
    return packet;
  endfunction

  function automatic packet_t make_drain(input int tag, input int first, input int count, input logic clear);
    packet_t packet;
    logic [127:0] word;
    word = '0;
    word[3:0] = 4'd2;
    word[15:8] = 8'(tag);
    word[23:16] = 8'(first);
    word[31:24] = 8'(count - 1);
    word[32] = clear;
    packet.push_back(word);
    return packet;
  endfunction

  function automatic logic [63:0] done_record(input int tag, input int position, input int lane);
    return {38'd0, 2'(lane), 8'(position), 8'(tag), 8'd1};
  endfunction

  function automatic logic [63:0] error_record(input int tag, input int code, input int index);
    return {32'd0, 8'(index), 8'(code), 8'(tag), 8'd2};
  endfunction

  // Waits for the given number of records, then checks them against the
  // expected single-word records in any order, and an optional drain last.
  task automatic expect_records(input logic [63:0] expected [$], input int drain_first,
                                input int drain_count, input logic drain_clear, input int drain_tag);
    int total;
    int waited;
    total = expected.size() + ((drain_count > 0) ? 1 : 0);
    waited = 0;
    while (records.size() < total && waited < 50000) begin
      cycles(1);
      waited++;
    end
    cycles(50);
    if (records.size() != total) begin
      fail($sformatf("%0d records received, expected %0d", records.size(), total));
    end
    for (int r = 0; r < records.size(); r++) begin
      record_t record;
      record = records[r];
      if (drain_count > 0 && r == total - 1) begin
        logic [63:0] header;
        header = {31'd0, drain_clear, 8'(drain_count - 1), 8'(drain_first), 8'(drain_tag), 8'd3};
        if (record.size() != 1 + 8 * drain_count) begin
          fail($sformatf("drain packet has %0d words", record.size()));
        end else if (record[0] !== header) begin
          fail($sformatf("drain header %h, expected %h", record[0], header));
        end else begin
          for (int p = 0; p < drain_count; p++) begin
            for (int g = 0; g < 8; g++) begin
              if (record[1 + 8 * p + g] !== model_sums[g][drain_first + p]) begin
                fail($sformatf("sum of position %0d Greek %0d is %h, expected %h", drain_first + p, g,
                               record[1 + 8 * p + g], model_sums[g][drain_first + p]));
              end
            end
            if (drain_clear) begin
              for (int g = 0; g < 8; g++) begin
                model_sums[g][drain_first + p] = '0;
              end
            end
          end
        end
      end else begin
        int found;
        found = -1;
        if (record.size() != 1) begin
          fail($sformatf("record %0d has %0d words before the drain", r, record.size()));
          continue;
        end
        for (int e = 0; e < expected.size(); e++) begin
          if (expected[e] === record[0]) begin
            found = e;
          end
        end
        if (found < 0) begin
          fail($sformatf("unexpected record %h", record[0]));
        end else begin
          expected.delete(found);
        end
      end
    end
    foreach (expected[e]) begin
      fail($sformatf("missing record %h", expected[e]));
    end
    records.delete();
  endtask

  task automatic wait_core_up();
    int waited;
    waited = 0;
    while (!job_ready && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (!job_ready) begin
      fail("job_ready never rose after reset");
    end
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  // tests
  `include "tests.svh"

endmodule
