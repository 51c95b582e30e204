// Path-state loop probe: runs the top-level testbench and times every
// path-state read against the write-back of the same entry.
`timescale 1ns/1ps
module mcg_loop_probe;

  mcg_tb tb ();

  int cycle = 0;
  int longest = 0;
  int measured = 0;

  always @(posedge tb.clk) begin
    cycle <= cycle + 1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar array = 0; array < 2; array++) begin : g_array
      logic       read;
      logic [7:0] read_address;
      logic       write;
      logic [7:0] write_address;
      int         read_cycle [256];
      bit         pending [256];

      if (lane == 0 && array == 0) begin : g_l0a0
        assign read = tb.dut.u_lane0.u_path.u_state_even.rd_en;
        assign read_address = tb.dut.u_lane0.u_path.u_state_even.rd_addr;
        assign write = tb.dut.u_lane0.u_path.u_state_even.wr_en;
        assign write_address = tb.dut.u_lane0.u_path.u_state_even.wr_addr;
      end else if (lane == 0) begin : g_l0a1
        assign read = tb.dut.u_lane0.u_path.u_state_odd.rd_en;
        assign read_address = tb.dut.u_lane0.u_path.u_state_odd.rd_addr;
        assign write = tb.dut.u_lane0.u_path.u_state_odd.wr_en;
        assign write_address = tb.dut.u_lane0.u_path.u_state_odd.wr_addr;
      end else if (lane == 1 && array == 0) begin : g_l1a0
        assign read = tb.dut.u_lane1.u_path.u_state_even.rd_en;
        assign read_address = tb.dut.u_lane1.u_path.u_state_even.rd_addr;
        assign write = tb.dut.u_lane1.u_path.u_state_even.wr_en;
        assign write_address = tb.dut.u_lane1.u_path.u_state_even.wr_addr;
      end else if (lane == 1) begin : g_l1a1
        assign read = tb.dut.u_lane1.u_path.u_state_odd.rd_en;
        assign read_address = tb.dut.u_lane1.u_path.u_state_odd.rd_addr;
        assign write = tb.dut.u_lane1.u_path.u_state_odd.wr_en;
        assign write_address = tb.dut.u_lane1.u_path.u_state_odd.wr_addr;
      end else if (lane == 2 && array == 0) begin : g_l2a0
        assign read = tb.dut.u_lane2.u_path.u_state_even.rd_en;
        assign read_address = tb.dut.u_lane2.u_path.u_state_even.rd_addr;
        assign write = tb.dut.u_lane2.u_path.u_state_even.wr_en;
        assign write_address = tb.dut.u_lane2.u_path.u_state_even.wr_addr;
      end else if (lane == 2) begin : g_l2a1
        assign read = tb.dut.u_lane2.u_path.u_state_odd.rd_en;
        assign read_address = tb.dut.u_lane2.u_path.u_state_odd.rd_addr;
        assign write = tb.dut.u_lane2.u_path.u_state_odd.wr_en;
        assign write_address = tb.dut.u_lane2.u_path.u_state_odd.wr_addr;
      end else if (array == 0) begin : g_l3a0
        assign read = tb.dut.u_lane3.u_path.u_state_even.rd_en;
        assign read_address = tb.dut.u_lane3.u_path.u_state_even.rd_addr;
        assign write = tb.dut.u_lane3.u_path.u_state_even.wr_en;
        assign write_address = tb.dut.u_lane3.u_path.u_state_even.wr_addr;
      end else begin : g_l3a1
        assign read = tb.dut.u_lane3.u_path.u_state_odd.rd_en;
        assign read_address = tb.dut.u_lane3.u_path.u_state_odd.rd_addr;
        assign write = tb.dut.u_lane3.u_path.u_state_odd.wr_en;
        assign write_address = tb.dut.u_lane3.u_path.u_state_odd.wr_addr;
      end

      // a read at edge R and its write-back at edge W give W - R cycles
      always @(posedge tb.clk) begin
        if (read === 1'b1) begin
          if (pending[read_address]) begin
            $display("PROBE loop lane=%0d array=%0d address=%0d cycles=reread", lane, array, read_address);
          end
          read_cycle[read_address] <= cycle;
          pending[read_address] <= 1'b1;
        end
        if (write === 1'b1 && pending[write_address]) begin
          $display("PROBE loop lane=%0d array=%0d address=%0d cycles=%0d", lane, array, write_address,
                   cycle - read_cycle[write_address]);
          pending[write_address] <= 1'b0;
        end
      end
    end
  end

endmodule
