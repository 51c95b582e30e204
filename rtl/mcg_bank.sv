// One Greek's sum bank: 256 positions of 64-bit wrap-around sums.
//
// An update reads its entry at one edge, adds in the cycle after and writes
// the sum at the next edge, so the bank takes one update every two cycles and
// a repeat to the same entry always reads the previous write. A drain op
// reads an entry into the hold register, which then holds the word for the
// sequencer, and can write zero behind it. After reset the bank writes zero
// to every entry, one per cycle, before it reports clear_done.
module mcg_bank (
  input  logic        clk,
  input  logic        rst_n,

  // updates from the crossbar, never two in adjacent cycles
  input  logic        upd_valid,
  input  logic [7:0]  upd_addr,
  input  logic [63:0] upd_data,

  // drain ops from the sequencer, only while no update is in flight
  input  logic        drain_valid,
  input  logic [7:0]  drain_addr,
  input  logic        drain_clear,
  output logic        drain_return,
  output logic [63:0] drain_data,

  output logic        upd_written,
  output logic        busy,
  output logic        clear_done
);

  logic        clearing;
  logic [7:0]  clear_addr;

  logic        hold_valid;
  logic        hold_drain;
  logic        hold_clear;
  logic [7:0]  hold_addr;
  logic [63:0] hold_data;

  logic        rd_en;
  logic [7:0]  rd_addr;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic [63:0] rd_data;
  logic [63:0] sum;

  // clear sweep after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= !clearing;
    end
  end

  // read edge
  assign rd_en = !clearing && (upd_valid || drain_valid);
  assign rd_addr = upd_valid ? upd_addr : drain_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      hold_drain <= !upd_valid;
      hold_clear <= drain_clear;
      hold_addr  <= rd_addr;
    end
  end

  // The hold register carries the update's addend into the write cycle and,
  // for a drain op, keeps the word read until the next op of this bank.
  always_ff @(posedge clk) begin
    if (rd_en && upd_valid) begin
      hold_data <= upd_data;
    end else if (hold_valid && hold_drain) begin
      hold_data <= rd_data;
    end
  end

  // write edge
  assign sum = rd_data + hold_data;
  assign wr_en = clearing || (hold_valid && (!hold_drain || hold_clear));
  assign wr_addr = clearing ? clear_addr : hold_addr;
  assign wr_data = (clearing || hold_drain) ? 64'd0 : sum;

  mcg_sram_256x64 u_sram (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_data (rd_data)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_return <= 1'b0;
      upd_written  <= 1'b0;
    end else begin
      drain_return <= hold_valid && hold_drain;
      upd_written  <= hold_valid && !hold_drain;
    end
  end

  assign drain_data = hold_data;
  assign busy = hold_valid;

`ifndef SYNTHESIS
  // Checked once rst_n has been sampled low, because from a random start the
  // reset tree can hold rst_n high for its first cycles.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && hold_valid) begin
      assert (!upd_valid && !drain_valid)
        else $error("bank op in the write cycle of the previous one");
    end
    if (reset_seen && rst_n === 1'b1 && upd_valid) begin
      assert (!drain_valid)
        else $error("drain op alongside an update");
    end
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end
`endif

endmodule
