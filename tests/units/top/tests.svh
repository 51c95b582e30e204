// Test sequence of tb_top.

localparam logic [1:0] OKAY = 2'd0;
localparam logic [1:0] SLVERR = 2'd2;

int serve_count = 0;
int write_taken_cycle = 0;

always @(posedge dut.axi_clk) begin
  if (s_axi_awvalid && s_axi_awready) begin
    write_taken_cycle <= cycle;
  end
end
int same_bank_cycles = 0;

// cycles in which two or more lanes offer an update to one bank
always @(posedge clk) begin
  for (int g = 0; g < 8; g++) begin
    int offers;
    offers = 0;
    for (int l = 0; l < 4; l++) begin
      if (dut.lane_upd_valid[l] && dut.lane_upd_greek[l] == 3'(g)) begin
        offers++;
      end
    end
    if (offers > 1) begin
      same_bank_cycles <= same_bank_cycles + 1;
    end
  end
end

always @(posedge clk) begin
  if (dut.u_axi.serve) begin
    serve_count <= serve_count + 1;
  end
end

// edges from a lane's update handshake to its bank write, per bank
int accept_cycles [8][$];
int latency_low = 1000;
int latency_high = 0;

always @(posedge clk) begin
  for (int l = 0; l < 4; l++) begin
    if (dut.lane_upd_valid[l] && dut.lane_upd_ready[l]) begin
      accept_cycles[dut.lane_upd_greek[l]].push_back(cycle);
    end
  end
end

for (genvar b = 0; b < 8; b++) begin : g_latency
  always @(posedge clk) begin
    if (dut.g_bank[b].u_bank.hold_valid && !dut.g_bank[b].u_bank.hold_drain && accept_cycles[b].size() != 0) begin
      int latency;
      latency = cycle - accept_cycles[b].pop_front();
      latency_low = (latency < latency_low) ? latency : latency_low;
      latency_high = (latency > latency_high) ? latency : latency_high;
    end
  end
end

// One job alone: its eight updates go to eight banks without contention, and
// the lane's output register is loaded one edge before the handshake.
task automatic test_latency();
  packet_t packet;
  logic [63:0] expected [$];
  $display("test: update latency without contention");
  latency_low = 1000;
  latency_high = 0;
  packet = make_run(30, 40, 1, 2, 4);
  job_queue.push_back(packet);
  model_run(packet);
  expected.push_back(done_record(30, 40, 0));
  job_queue.push_back(make_drain(92, 40, 1, 1'b0));
  expect_records(expected, 40, 1, 1'b0, 92);
  $display("lane output register to bank write: %0d to %0d cycles", latency_low + 1, latency_high + 1);
  if (latency_high + 1 != 5 || latency_low + 1 != 5) begin
    fail("uncontended update does not reach its bank write in 5 cycles");
  end
endtask

task automatic wait_hold(input int lanes);
  int waited;
  waited = 0;
  while (waited < 5000) begin
    int holding;
    holding = 0;
    holding += (dut.u_lane0.state == dut.u_lane0.HOLD) ? 1 : 0;
    holding += (dut.u_lane1.state == dut.u_lane1.HOLD) ? 1 : 0;
    holding += (dut.u_lane2.state == dut.u_lane2.HOLD) ? 1 : 0;
    holding += (dut.u_lane3.state == dut.u_lane3.HOLD) ? 1 : 0;
    if (holding == lanes) begin
      return;
    end
    cycles(1);
    waited++;
  end
  fail($sformatf("%0d lanes never reached their updates", lanes));
endtask

task automatic test_registers();
  logic [31:0] data;
  $display("test: registers");
  reg_check(12'h000, 32'h4D434701);
  reg_check(12'h004, {24'h004008, 4'd4, 4'(mcg_pkg::FMA_PIPES)});
  reg_check(12'h008, 32'd0);
  reg_check(12'h00C, 32'd0);
  for (int a = 12'h010; a <= 12'h020; a += 4) begin
    reg_check(12'(a), 32'd0);
  end
  reg_write(12'h008, 32'hFFFF_FFFF, OKAY);
  reg_check(12'h008, 32'd1);
  reg_write(12'h008, 32'd0, OKAY);
  reg_check(12'h008, 32'd0);

  // refused accesses
  reg_read(12'h024, data, SLVERR);
  reg_read(12'h7FC, data, SLVERR);
  reg_read(12'h800, data, SLVERR);
  reg_read(12'h00A, data, SLVERR);
  reg_write(12'h000, 32'd5, SLVERR);
  reg_write(12'h00C, 32'd5, SLVERR);
  reg_write(12'h020, 32'd5, SLVERR);
  reg_write(12'h800, 32'd5, SLVERR);
  reg_write(12'h804, 32'd5, SLVERR);
  reg_write(12'hC00, 32'd5, SLVERR);
  begin
    axi_response_t response;
    axi_access(1'b1, 12'h008, 32'd1, 4'h7, response);
    if (response.resp != SLVERR) begin
      fail("partial-strobe write not refused");
    end
  end
  reg_check(12'h008, 32'd0);
  if (dut.u_normgen.table_writes != 0) begin
    fail("refused table write reached the generator");
  end
endtask

task automatic test_one_bank();
  packet_t packets [4];
  logic [63:0] expected [$];
  int updates;
  int contention;
  logic [31:0] jobs_before;
  logic [31:0] updates_before;
  logic [31:0] steps_before;
  $display("test: four lanes into one bank");
  reg_read(12'h010, jobs_before, OKAY);
  reg_read(12'h020, updates_before, OKAY);
  reg_read(12'h01C, steps_before, OKAY);
  release_updates = 1'b0;
  updates = 0;
  for (int l = 0; l < 4; l++) begin
    packets[l] = make_run(10 + l, 5, 1 + l % 3, 1 + l, 8 + l);
    job_queue.push_back(packets[l]);
    model_run(packets[l]);
    expected.push_back(done_record(10 + l, 5, l));
    updates += 8 * (1 + l);
  end
  wait_hold(4);
  contention = same_bank_cycles;
  release_updates = 1'b1;
  job_queue.push_back(make_drain(99, 5, 1, 1'b0));
  expect_records(expected, 5, 1, 1'b0, 99);
  if (same_bank_cycles == contention) begin
    fail("no two lanes ever offered an update to one bank together");
  end
  reg_check(12'h010, jobs_before + 32'd4);
  reg_check(12'h020, updates_before + 32'(updates));
  reg_check(12'h01C, steps_before + 32'(2 * NORMALS * 4));
endtask

task automatic test_drain();
  logic [63:0] expected [$];
  packet_t packet;
  $display("test: drain and clear");
  for (int j = 0; j < 6; j++) begin
    packet = make_run(20 + j, 3 + j % 4, 1 + j % 8, 1 + j % 3, 64);
    job_queue.push_back(packet);
    model_run(packet);
  end
  // lanes are taken in order while four are free, then as they finish
  for (int j = 0; j < 6; j++) begin
    expected.push_back(done_record(20 + j, 3 + j % 4, 0));
  end
  job_queue.push_back(make_drain(98, 2, 7, 1'b1));
  begin
    int total;
    total = 7;
    while (records.size() < total) begin
      cycles(1);
    end
  end
  // the lane field is checked in the four-lane test, so compare without it
  for (int r = 0; r < 6; r++) begin
    records[r][0][25:24] = 2'd0;
  end
  expect_records(expected, 2, 7, 1'b1, 98);
  expected.delete();
  job_queue.push_back(make_drain(97, 2, 7, 1'b0));
  expect_records(expected, 2, 7, 1'b0, 97);
  job_queue.push_back(make_drain(96, 0, 256, 1'b0));
  expect_records(expected, 0, 256, 1'b0, 96);
endtask

task automatic test_faults();
  logic [63:0] expected [$];
  packet_t packet;
  int discards_before;
  int late;
  int errors_before;
  int faults;
  logic [31:0] count;
  $display("test: descriptor faults");
  discards_before = dut.u_lane0.discards + dut.u_lane1.discards + dut.u_lane2.discards + dut.u_lane3.discards;
  reg_read(12'h014, count, OKAY);
  errors_before = int'(count);
  late = 0;

  // opcode
  packet = make_run(40, 1, 1, 1, 4);
  packet[0][3:0] = 4'd0;
  job_queue.push_back(packet);
  expected.push_back(error_record(40, 1, 0));
  packet = make_drain(41, 0, 1, 1'b0);
  packet[0][3:0] = 4'd7;
  packet[0][100] = 1'b1;
  job_queue.push_back(packet);
  expected.push_back(error_record(41, 1, 0));

  // reserved bits of D0
  for (int i = 0; i < 4; i++) begin
    int bit_index;
    bit_index = (i == 0) ? 5 : (i == 1) ? 30 : (i == 2) ? 39 : 63;
    packet = make_run(42 + i, 1, 1, 1, 4);
    packet[0][bit_index] = 1'b1;
    packet[0][27:24] = 4'd0;
    job_queue.push_back(packet);
    expected.push_back(error_record(42 + i, 2, 0));
  end

  // fields of D0
  for (int f = 0; f < 8; f++) begin
    packet = make_run(50 + f, 1, 2, 1, 4);
    case (f)
      0: packet[0][27:24] = 4'd0;
      1: packet[0][27:24] = 4'd9;
      2: packet[0][38:32] = 7'd15;
      3: packet[0][38:32] = 7'd6;
      4: packet[0][38:32] = 7'd66;
      5: packet[0][55:40] = 16'd0;
      6: packet[0][62:56] = 7'd0;
      default: packet[0][62:56] = 7'd65;
    endcase
    job_queue.push_back(packet);
    expected.push_back(error_record(50 + f, 3, 0));
  end

  // length
  packet = make_run(60, 1, 1, 1, 4);
  packet = '{packet[0]};
  job_queue.push_back(packet);
  expected.push_back(error_record(60, 4, 0));
  packet = make_run(61, 1, 2, 1, 4);
  packet = packet[0:3];
  job_queue.push_back(packet);
  expected.push_back(error_record(61, 4, 3));
  late++;
  packet = make_run(62, 1, 1, 1, 4);
  packet.push_back(random_word());
  job_queue.push_back(packet);
  expected.push_back(error_record(62, 4, 8));
  late++;
  packet = make_run(63, 1, 3, 1, 4);
  packet.push_back(random_word());
  packet.push_back(random_word());
  packet.push_back(random_word());
  job_queue.push_back(packet);
  expected.push_back(error_record(63, 4, 14));
  late++;
  packet = make_run(64, 1, 1, 1, 4);
  packet[0][27:24] = 4'd0;
  packet = '{packet[0]};
  job_queue.push_back(packet);
  expected.push_back(error_record(64, 3, 0));

  // coupon mask
  packet = make_run(65, 1, 1, 1, 10);
  packet[1][10] = 1'b1;
  packet[4][126] = 1'b1;
  job_queue.push_back(packet);
  expected.push_back(error_record(65, 3, 1));
  late++;
  packet = make_run(66, 1, 1, 1, 64);
  packet[1][63:0] = '1;
  job_queue.push_back(packet);
  model_run(packet);

  // reserved bits of later words
  packet = make_run(67, 1, 1, 1, 4);
  packet[4][118] = 1'b1;
  job_queue.push_back(packet);
  expected.push_back(error_record(67, 2, 4));
  late++;
  packet = make_run(68, 1, 2, 1, 4);
  packet[4][126] = 1'b1;
  packet = packet[0:4];
  job_queue.push_back(packet);
  expected.push_back(error_record(68, 2, 4));
  late++;
  packet = make_run(69, 1, 2, 1, 4);
  packet[10][90] = 1'b1;
  job_queue.push_back(packet);
  expected.push_back(error_record(69, 2, 10));
  late++;

  // drains
  packet = make_drain(70, 0, 1, 1'b0);
  packet[0][40] = 1'b1;
  job_queue.push_back(packet);
  expected.push_back(error_record(70, 2, 0));
  packet = make_drain(71, 250, 7, 1'b0);
  job_queue.push_back(packet);
  expected.push_back(error_record(71, 3, 0));
  packet = make_drain(72, 250, 1, 1'b0);
  packet.push_back('0);
  job_queue.push_back(packet);
  expected.push_back(error_record(72, 4, 1));

  // one good run between the faults
  packet = make_run(73, 1, 1, 1, 4);
  job_queue.push_back(packet);
  model_run(packet);
  expected.push_back(done_record(73, 1, 0));
  faults = expected.size() - 1;

  job_queue.push_back(make_drain(95, 250, 6, 1'b0));

  // the mask run with every bit legal at T = 64 also ran
  expected.push_back(done_record(66, 1, 0));
  while (records.size() < expected.size() + 1) begin
    cycles(1);
  end
  for (int r = 0; r < records.size(); r++) begin
    if (records[r][0][3:0] == 4'd1) begin
      records[r][0][25:24] = 2'd0;
    end
  end
  expect_records(expected, 250, 6, 1'b0, 95);

  if (dut.u_lane0.discards + dut.u_lane1.discards + dut.u_lane2.discards + dut.u_lane3.discards
      != discards_before + late) begin
    fail("lanes did not get one discard per late fault");
  end
  if (dut.u_normgen.discards != late) begin
    fail("generator did not get one discard per late fault");
  end
  reg_read(12'h014, count, OKAY);
  if (int'(count) != errors_before + faults) begin
    fail($sformatf("ERRORS counted %0d, expected %0d", count, errors_before + faults));
  end
  reg_check(12'h018, error_record(72, 4, 1)[31:0]);
endtask

task automatic test_table();
  packet_t first;
  packet_t second;
  logic [31:0] data;
  logic [63:0] expected [$];
  int waited;
  $display("test: table load");
  release_updates = 1'b0;
  first = make_run(80, 9, 2, 1, 4);
  job_queue.push_back(first);
  model_run(first);
  wait_hold(1);
  reg_write(12'h008, 32'd1, OKAY);
  cycles(40);
  reg_check(12'h00C, 32'h0000_0010);
  reg_write(12'h804, 32'd1, SLVERR);

  // a descriptor during the load waits for TBL_LOAD to clear
  second = make_run(81, 9, 1, 2, 4);
  job_queue.push_back(second);
  model_run(second);
  release_updates = 1'b1;
  waited = 0;
  do begin
    reg_read(12'h00C, data, OKAY);
    waited++;
  end while (data[0] != 1'b1 && waited < 100);
  if (data != 32'h1) begin
    fail($sformatf("STATUS %h after the lanes went idle under TBL_LOAD", data));
  end
  for (int e = 0; e < 4; e++) begin
    reg_write(12'(12'h800 + 8 * (e * 37)), 32'hA000_0000 + e, OKAY);
    reg_write(12'(12'h804 + 8 * (e * 37)), 32'hB000_0000 + e, OKAY);
    if (dut.u_normgen.table_mem[e * 37] !== {32'hB000_0000 + e, 32'hA000_0000 + e}) begin
      fail($sformatf("table entry %0d holds %h", e * 37, dut.u_normgen.table_mem[e * 37]));
    end
  end
  // a refused low word leaves the held one
  reg_write(12'h828, 32'h1111_1111, OKAY);
  begin
    axi_response_t response;
    axi_access(1'b1, 12'h828, 32'h2222_2222, 4'h3, response);
    if (response.resp != SLVERR) begin
      fail("partial-strobe table write not refused");
    end
    axi_access(1'b1, 12'h829, 32'h4444_4444, 4'hF, response);
    if (response.resp != SLVERR) begin
      fail("unaligned table write not refused");
    end
  end
  reg_write(12'h82C, 32'h3333_3333, OKAY);
  if (dut.u_normgen.table_mem[5] !== 64'h3333_3333_1111_1111) begin
    fail($sformatf("table entry 5 holds %h after a refused low word", dut.u_normgen.table_mem[5]));
  end
  reg_read(12'h800, data, SLVERR);
  reg_read(12'h804, data, SLVERR);
  if (dut.u_lane0.state != dut.u_lane0.IDLE || dut.u_lane1.state != dut.u_lane1.IDLE) begin
    fail("a descriptor started under TBL_LOAD");
  end
  reg_write(12'h008, 32'd0, OKAY);
  reg_write(12'h804, 32'd1, SLVERR);
  if (dut.u_normgen.table_writes != 5) begin
    fail($sformatf("%0d table writes reached the generator", dut.u_normgen.table_writes));
  end
  expected.push_back(done_record(80, 9, 0));
  expected.push_back(done_record(81, 9, 0));
  job_queue.push_back(make_drain(94, 9, 1, 1'b1));
  expect_records(expected, 9, 1, 1'b1, 94);
endtask

// A descriptor still arriving when TBL_LOAD is set has started, so it runs
// to its end before the grant
task automatic test_table_hold();
  packet_t packet;
  logic [31:0] data;
  logic [63:0] expected [$];
  int waited;
  $display("test: table load while a descriptor arrives");
  packet = make_run(85, 11, 8, 1, 4);
  model_run(packet);
  job_word_limit = job_words_sent + 3;
  job_queue.push_back(packet);
  while (dut.u_lane0.state != dut.u_lane0.LOAD) begin
    cycles(1);
  end
  reg_write(12'h008, 32'd1, OKAY);
  reg_read(12'h00C, data, OKAY);
  if (data[0]) begin
    fail("TBL_GRANT while a descriptor was being handed to its lane");
  end
  job_word_limit = -1;
  waited = 0;
  do begin
    reg_read(12'h00C, data, OKAY);
    waited++;
  end while (data[0] != 1'b1 && waited < 100);
  if (data != 32'h1) begin
    fail($sformatf("STATUS %h at the grant", data));
  end
  if (records.size() != 1 || records[0][0] !== done_record(85, 11, 0)) begin
    fail("the descriptor arriving at TBL_LOAD had not run to its end at the grant");
  end
  reg_write(12'h808, 32'h1234, OKAY);
  reg_write(12'h80C, 32'h5678, OKAY);
  reg_write(12'h008, 32'd0, OKAY);
  expected.push_back(done_record(85, 11, 0));
  job_queue.push_back(make_drain(93, 11, 1, 1'b1));
  expect_records(expected, 11, 1, 1'b1, 93);
endtask

// AXI reset, core reset or both, landing k core cycles into a CTRL write
task automatic test_reset_sweep();
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] value;
  int served;
  int released;
  $display("test: resets across an AXI write");
  res_stall = 1'b0;
  for (int kind = 0; kind < 3; kind++) begin
    for (int offset = 0; offset < 14; offset++) begin
      reg_read(12'h008, old_value, OKAY);
      value = old_value ^ 32'd1;
      served = serve_count;
      axi_responses.delete();
      axi_requests.push_back('{1'b1, 12'h008, value, 4'hF});
      while (!s_axi_awvalid) begin
        cycles(1);
      end
      cycles(offset);
      if (kind != 1) begin
        @(posedge dut.axi_clk);
        #1;
        axi_rst_n = 1'b0;
      end
      if (kind != 0) begin
        rst_n = 1'b0;
      end
      cycles(4);
      if (kind != 0) begin
        rst_n = 1'b1;
      end
      released = cycle;
      if (kind != 1) begin
        axi_rst_n = 1'b1;
      end
      // a read in the first cycle new_value the reset
      axi_requests.push_back('{1'b0, 12'h008, 32'd0, 4'h0});
      if (kind != 0) begin
        wait_core_up();
      end
      begin
        int waited;
        waited = 0;
        while (axi_responses.size() == 0 || axi_responses[axi_responses.size() - 1].write) begin
          cycles(1);
          waited++;
          if (waited > 3000) begin
            break;
          end
        end
      end
      served = serve_count - served;
      if (served > 2) begin
        fail($sformatf("reset kind %0d offset %0d: write served %0d times", kind, offset, served - 1));
      end
      if (kind == 1 && axi_responses.size() != 2) begin
        fail($sformatf("core reset offset %0d: %0d responses", offset, axi_responses.size()));
      end
      if (kind != 1 && axi_responses.size() > 2) begin
        fail($sformatf("reset kind %0d offset %0d: %0d responses", kind, offset, axi_responses.size()));
      end
      if (axi_responses.size() == 2 && axi_responses[0].resp == OKAY && served != 2) begin
        fail($sformatf("reset kind %0d offset %0d: OKAY without effect", kind, offset));
      end
      if (axi_responses.size() == 0 || axi_responses[axi_responses.size() - 1].resp != OKAY) begin
        fail($sformatf("reset kind %0d offset %0d: read new_value the reset failed", kind, offset));
      end else begin
        new_value = axi_responses[axi_responses.size() - 1].data;
        // With the core reset alone the write can still be taken after it.
        if (kind == 1 && write_taken_cycle > released) begin
          if (new_value != value || axi_responses[0].resp != OKAY) begin
            fail($sformatf("core reset offset %0d: write taken after the reset left CTRL %h", offset, new_value));
          end
        end else if (kind != 0 && new_value != 32'd0) begin
          fail($sformatf("core reset offset %0d: CTRL %h", offset, new_value));
        end
        if (kind == 0 && new_value != ((served == 2) ? value : old_value)) begin
          fail($sformatf("AXI reset offset %0d: CTRL %h, write served %0d", offset, new_value, served - 1));
        end
      end
      axi_responses.delete();
    end
  end

  // a response already raised stays through a core reset
  hold_responses = 1'b1;
  axi_requests.push_back('{1'b1, 12'h008, 32'd1, 4'hF});
  while (!s_axi_bvalid) begin
    cycles(1);
  end
  core_reset(4);
  cycles(20);
  if (!s_axi_bvalid || s_axi_bresp != OKAY) begin
    fail("write response lost in a core reset");
  end
  hold_responses = 1'b0;
  wait_core_up();
  cycles(10);
  if (axi_responses.size() != 1) begin
    fail("held write response not delivered");
  end
  axi_responses.delete();
  reg_check(12'h008, 32'd0);

  // a job in flight is dropped without a record
  release_updates = 1'b0;
  job_queue.push_back(make_run(90, 7, 1, 1, 4));
  wait_hold(1);
  core_reset(4);
  release_updates = 1'b1;
  wait_core_up();
  cycles(200);
  if (records.size() != 0) begin
    fail("record from a job cut by the core reset");
  end
  reg_check(12'h010, 32'd0);
  res_stall = 1'b1;
  for (int g = 0; g < 8; g++) begin
    for (int p = 0; p < 256; p++) begin
      model_sums[g][p] = '0;
    end
  end
endtask

// Both resets, the bank clear and a table load, leaving every lane idle
task automatic restart_with_table();
  logic [31:0] data;
  int waited;
  @(posedge dut.axi_clk);
  #1;
  rst_n = 1'b0;
  axi_rst_n = 1'b0;
  cycles(8);
  @(posedge dut.axi_clk);
  #1;
  rst_n = 1'b1;
  axi_rst_n = 1'b1;
  wait_core_up();
  for (int g = 0; g < 8; g++) begin
    for (int p = 0; p < 256; p++) begin
      model_sums[g][p] = '0;
    end
  end

  reg_write(12'h008, 32'd1, OKAY);
  waited = 0;
  do begin
    reg_read(12'h00C, data, OKAY);
    waited++;
  end while (data[0] != 1'b1 && waited < 100);
  if (data[0] != 1'b1) begin
    fail("no TBL_GRANT with every lane idle");
  end
  reg_write(12'h810, 32'h0000_5555, OKAY);
  reg_write(12'h814, 32'h0000_AAAA, OKAY);
  reg_write(12'h008, 32'd0, OKAY);
endtask

// Cycles from a lane's done pulse to its first job word of a descriptor that
// was waiting for it. This is what the front end gives with the waiting
// descriptor already in its buffers, and holding job_ready low must not add
// to it.
localparam int START_DELAY = 5;

// Four run descriptors take the four lanes and a fifth follows at once, with
// job_valid high throughout. The fifth waits at the port until lane 2 ends.
task automatic test_busy_lanes();
  packet_t      packets [5];
  logic [127:0] words [$];
  logic         lasts [$];
  logic [63:0]  expected [$];
  int head;
  int word_index;
  int offered;
  int ended;
  int ended_lane;
  int ready_cycles;
  int first_ready;
  int early_words;
  int lane_word;
  int waited;
  $display("test: a run descriptor waits while every lane is busy");
  restart_with_table();
  release_updates = 1'b0;
  release_tag = -1;
  res_stall = 1'b0;

  // U=2, N=16, B=1, T=6 on every lane, then U=1, N=8, B=1, T=1
  for (int j = 0; j < 5; j++) begin
    if (j < 4) begin
      packets[j] = make_run(100 + j, 20 + j, 2, 1, 6);
    end else begin
      packet_t last_packet;
      last_packet = make_run(104, 24, 1, 1, 1);
      last_packet[0][38:32] = 7'd8;
      packets[j] = last_packet;
      head = words.size();
    end
    model_run(packets[j]);
    expected.push_back(done_record(100 + j, 20 + j, (j < 4) ? j : 2));
    for (int w = 0; w < packets[j].size(); w++) begin
      words.push_back(packets[j][w]);
      lasts.push_back(w == packets[j].size() - 1);
    end
  end

  // one word per cycle as job_ready allows
  word_index = 0;
  offered = -1;
  ended = -1;
  ended_lane = -1;
  ready_cycles = 0;
  first_ready = -1;
  early_words = 0;
  lane_word = -1;
  waited = 0;
  job_valid = 1'b1;
  job_data = words[0];
  job_last = lasts[0];
  while ((word_index < words.size() || lane_word < 0) && waited < 1000) begin
    @(posedge clk);
    waited++;

    // the cycle that ends at this edge, done pulse cycle included
    if (word_index >= head && ended < 0) begin
      if (job_ready) begin
        ready_cycles++;
        if (first_ready < 0) begin
          first_ready = cycle - offered;
        end
      end
      if (job_valid && job_ready) begin
        early_words++;
      end
    end
    if (ended < 0 && dut.lane_done != '0) begin
      ended = cycle;
      for (int l = 3; l >= 0; l--) begin
        if (dut.lane_done[l]) begin
          ended_lane = l;
        end
      end
    end else if (ended >= 0 && lane_word < 0
                 && dut.lane_job_valid[ended_lane] && dut.lane_job_ready[ended_lane]) begin
      lane_word = cycle;
    end
    if (word_index < words.size() && job_ready) begin
      word_index++;
    end

    #1;
    if (word_index < words.size()) begin
      job_data = words[word_index];
      job_last = lasts[word_index];
      if (word_index == head && offered < 0) begin
        offered = cycle;
      end
    end else begin
      job_valid = 1'b0;
      job_last = 1'b0;
    end
    if (offered >= 0 && ended < 0 && cycle - offered == 16) begin
      release_tag = 102;
    end
  end
  job_valid = 1'b0;
  job_last = 1'b0;
  release_updates = 1'b1;
  release_tag = -1;

  if (ready_cycles != 0) begin
    fail($sformatf("job_ready high in %0d cycles while every lane was busy, the first one %0d cycle after the fifth descriptor was offered",
                   ready_cycles, first_ready));
  end
  if (early_words != 0) begin
    fail($sformatf("%0d words of the fifth descriptor taken before a lane ended", early_words));
  end
  if (ended < 0) begin
    fail("no lane ended");
  end else if (ended_lane != 2) begin
    fail($sformatf("lane %0d ended first, expected lane 2", ended_lane));
  end
  if (word_index < words.size() || lane_word < 0) begin
    fail($sformatf("fifth descriptor not started, %0d of its %0d words taken", word_index - head, words.size() - head));
  end else begin
    $display("lane %0d done pulse to its first job word: %0d cycles", ended_lane, lane_word - ended);
    if (lane_word - ended > START_DELAY) begin
      fail($sformatf("fifth descriptor reached lane %0d %0d cycles after its done pulse, expected at most %0d",
                     ended_lane, lane_word - ended, START_DELAY));
    end
  end

  job_queue.push_back(make_drain(105, 20, 5, 1'b1));
  expect_records(expected, 20, 5, 1'b1, 105);
  res_stall = 1'b1;
endtask

// Faulty descriptors and a drain offered while every lane is busy may wait at
// the port, but each must be answered once the lanes end. There are more of
// them than lanes, so a start that is never given back would stop the port.
task automatic test_busy_lanes_fault();
  packet_t packet;
  logic [63:0] expected [$];
  int waited;
  $display("test: faulty descriptors and a drain behind busy lanes");
  release_updates = 1'b0;
  release_tag = -1;
  res_stall = 1'b0;
  for (int l = 0; l < 4; l++) begin
    packet = make_run(110 + l, 30 + l, 1, 1, 4);
    job_queue.push_back(packet);
    model_run(packet);
    expected.push_back(done_record(110 + l, 30 + l, l));
  end

  // bad D0 of a run and of a drain, two each
  packet = make_run(114, 30, 1, 1, 4);
  packet[0][3:0] = 4'd0;
  job_queue.push_back(packet);
  expected.push_back(error_record(114, 1, 0));
  packet = make_run(115, 30, 2, 1, 4);
  packet[0][27:24] = 4'd0;
  job_queue.push_back(packet);
  expected.push_back(error_record(115, 3, 0));
  packet = make_drain(116, 30, 1, 1'b0);
  packet[0][40] = 1'b1;
  job_queue.push_back(packet);
  expected.push_back(error_record(116, 2, 0));
  job_queue.push_back(make_drain(117, 250, 7, 1'b0));
  expected.push_back(error_record(117, 3, 0));
  job_queue.push_back(make_drain(118, 30, 4, 1'b1));
  wait_hold(4);
  cycles(20);

  // lane 0 first, then the rest
  release_tag = 110;
  cycles(40);
  release_updates = 1'b1;
  waited = 0;
  while (records.size() < expected.size() + 1 && waited < 500) begin
    cycles(1);
    waited++;
  end
  if (records.size() < expected.size() + 1) begin
    fail($sformatf("%0d of %0d records within 500 cycles of every lane being released", records.size(), expected.size() + 1));
  end
  release_tag = -1;
  expect_records(expected, 30, 4, 1'b1, 118);
  res_stall = 1'b1;
endtask

initial begin
  #(PERIOD * 3000000);
  $fatal(1, "time-out");
end

initial begin
  for (int g = 0; g < 8; g++) begin
    for (int p = 0; p < 256; p++) begin
      model_sums[g][p] = '0;
    end
  end
  cycles(6);
  @(posedge dut.axi_clk);
  #1;
  axi_rst_n = 1'b1;
  rst_n = 1'b1;
  cycles(200);
  if (job_ready) begin
    fail("job_ready old_value the bank clear ended");
  end
  wait_core_up();

  test_registers();
  test_latency();
  test_one_bank();
  test_drain();
  test_faults();
  test_table();
  test_table_hold();
  test_reset_sweep();
  test_one_bank();
  test_busy_lanes();
  test_busy_lanes_fault();

  if (errors != 0) begin
    $fatal(1, "FAIL: %0d errors", errors);
  end
  $display("PASS");
  $finish;
end
