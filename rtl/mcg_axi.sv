// AXI4-Lite slave on axi_clk and the register file on clk.
//
// The read and the write channel each hold one transaction, and the two
// reach the register file one at a time in order of acceptance, through a
// four-phase request and acknowledge: req stays up until ack, ack drops
// after req, and no new req rises while ack is up, so neither reset alone
// can make or repeat a request. Whatever is accepted and unanswered when the
// slave sees the core down gets SLVERR. The clocks are synchronous and every
// path between them is timed. The core registers that the AXI side samples
// change only at the core edges between two AXI edges.
module mcg_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        clk,
  input  logic        axi_gap_clk,
  input  logic        axi_clk_en,
  input  logic        rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // core state
  input  logic        core_up,
  input  logic        core_rst_port_n,
  input  logic        core_rst_seen_n,
  input  logic        core_rst_gap_n,
  input  logic [3:0]  lane_busy,
  input  logic        quiet,
  input  logic        tbl_busy,
  input  logic        done_sent,
  input  logic        error_sent,
  input  logic [31:0] error_word,
  input  logic [7:0]  upd_written,
  input  logic [3:0]  nrm_delivered,

  // table load
  output logic        tbl_load,
  output logic        tbl_valid,
  output logic [6:0]  tbl_addr,
  output logic [63:0] tbl_data
);

  import mcg_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4D434701;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(MAX_PATHS), 4'd0, 4'(MAX_UNDERLYINGS), 4'(LANES), 4'(FMA_PIPES)};

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_JOBS_DONE = 12'h010;
  localparam logic [11:0] ADDR_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_LAST_ERROR = 12'h018;
  localparam logic [11:0] ADDR_STEP_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_UPDATES = 12'h020;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // AXI side
  logic        core_up_seen;
  logic        core_down;

  logic        write_ready;
  logic        write_waiting;
  logic        write_valid;
  logic [1:0]  write_resp;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  logic        read_ready;
  logic        read_waiting;
  logic        read_valid;
  logic [1:0]  read_resp;
  logic [31:0] read_data;
  logic [11:0] read_addr;

  logic        write_first;
  logic        take_write;
  logic        take_read;
  logic        launch;
  logic        launch_write;
  logic        answer;

  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;

  // register file side
  logic        core_up_gap;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;

  // The core flag also takes rst_n after one register, so the readies fall
  // at the first AXI edge of a core reset instead of after the reset tree.
  always_ff @(posedge axi_clk) begin
    core_up_seen <= core_up_gap && core_rst_gap_n;
  end

  // The outputs are gated by the registered AXI reset as well, so they are
  // low from the first AXI edge that samples axi_rst_n low.
  assign s_axi_awready = write_ready && core_up_seen && axi_rst_n;
  assign s_axi_wready = write_ready && core_up_seen && axi_rst_n;
  assign s_axi_arready = read_ready && core_up_seen && axi_rst_n;
  assign s_axi_bvalid = write_valid && axi_rst_n;
  assign s_axi_bresp = write_resp;
  assign s_axi_rvalid = read_valid && axi_rst_n;
  assign s_axi_rresp = read_resp;
  assign s_axi_rdata = read_data;

  // Each channel holds at most one transaction, from acceptance to response.
  // Readies are raised the AXI cycle after the valids are seen.
  assign take_write = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign take_read = s_axi_arready && s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= !write_ready && !write_waiting && !write_valid && core_up_seen
                  && s_axi_awvalid && s_axi_wvalid;
      read_ready  <= !read_ready && !read_waiting && !read_valid && core_up_seen
                  && s_axi_arvalid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (take_write) begin
      write_addr <= s_axi_awaddr;
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
    if (take_read) begin
      read_addr <= s_axi_araddr;
    end
  end

  // order of acceptance, a write first when both come together
  always_ff @(posedge axi_clk) begin
    if (take_write && take_read) begin
      write_first <= 1'b1;
    end else if (take_write) begin
      write_first <= !read_waiting;
    end else if (take_read) begin
      write_first <= write_waiting;
    end
  end

  // one request at a time to the register file
  // The port's rst_n and its first retiming register also count here, so
  // anything answered at or after the edge that first samples the core reset
  // is refused. That edge can be an AXI edge, where no register has seen the
  // reset yet, which is why the port itself is taken.
  assign core_down = !core_up_seen || !core_rst_gap_n || !core_rst_port_n;
  assign launch = !req && !ack && !core_down && (write_waiting || read_waiting);
  assign launch_write = write_waiting && (!read_waiting || write_first);
  assign answer = req && (ack || core_down);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (answer) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (launch) begin
      req_write <= launch_write;
      req_addr  <= launch_write ? write_addr : read_addr;
      req_wdata <= write_data;
      req_wstrb <= write_strb;
    end
  end

  // responses, SLVERR for anything accepted and unanswered while the core is down
  logic answer_write;
  logic answer_read;
  logic refuse_write;
  logic refuse_read;

  assign answer_write = answer && req_write;
  assign answer_read = answer && !req_write;
  assign refuse_write = core_down && write_waiting;
  assign refuse_read = core_down && read_waiting;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_waiting <= 1'b0;
      write_valid   <= 1'b0;
      write_resp    <= RESP_OKAY;
    end else begin
      if (take_write) begin
        write_waiting <= 1'b1;
      end else if (answer_write || refuse_write) begin
        write_waiting <= 1'b0;
        write_valid   <= 1'b1;
        write_resp    <= (answer_write && ack && !ack_error && !core_down) ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_bvalid && s_axi_bready) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_waiting <= 1'b0;
      read_valid   <= 1'b0;
      read_resp    <= RESP_OKAY;
    end else begin
      if (take_read) begin
        read_waiting <= 1'b1;
      end else if (answer_read || refuse_read) begin
        read_waiting <= 1'b0;
        read_valid   <= 1'b1;
        read_resp    <= (answer_read && ack && !ack_error && !core_down) ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_rvalid && s_axi_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (answer_read) begin
      read_data <= (ack && !core_down) ? ack_rdata : 32'd0;
    end else if (refuse_read) begin
      read_data <= 32'd0;
    end
  end

  // register file
  logic        grant;
  logic        tbl_busy_seen;
  logic [31:0] held_low;
  logic [31:0] jobs_done;
  logic [31:0] errors;
  logic [31:0] last_error;
  logic [31:0] step_count;
  logic [31:0] updates;

  logic        serve;
  logic        aligned;
  logic        in_table;
  logic [31:0] status;

  // Requests are served only once the banks are cleared, so one left open
  // across a core reset is refused by the slave instead of taken twice. A
  // request is served only between AXI edges, where ack can change.
  assign serve = req && !ack && core_up && core_rst_seen_n && !axi_clk_en;
  assign aligned = req_addr[1:0] == 2'd0;
  assign in_table = req_addr[11:10] == 2'b10;
  assign status = {23'd0, tbl_busy_seen, lane_busy, 3'd0, grant};

  // The retiming register clears the copy as well, so the AXI side cannot
  // take a core-up flag from before the reset, whatever the tree's depth.
  always_ff @(posedge axi_gap_clk) begin
    core_up_gap <= core_up && core_rst_seen_n;
  end

  always_ff @(posedge axi_gap_clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (serve) begin
      ack <= 1'b1;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_load  <= 1'b0;
      tbl_valid <= 1'b0;
    end else begin
      tbl_valid <= 1'b0;
      if (serve && req_write && req_wstrb == 4'hF && aligned) begin
        if (req_addr == ADDR_CTRL) begin
          tbl_load <= req_wdata[0];
        end
        if (in_table && grant && req_addr[2]) begin
          tbl_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve && req_write && req_wstrb == 4'hF && aligned && in_table && grant) begin
      if (req_addr[2]) begin
        tbl_addr <= req_addr[9:3];
        tbl_data <= {req_wdata, held_low};
      end else begin
        held_low <= req_wdata;
      end
    end
  end

  always_ff @(posedge axi_gap_clk) begin
    if (serve) begin
      ack_error <= 1'b0;
      ack_rdata <= 32'd0;
      if (!aligned) begin
        ack_error <= 1'b1;
      end else if (req_write) begin
        if (req_wstrb != 4'hF) begin
          ack_error <= 1'b1;
        end else if (in_table) begin
          ack_error <= !grant;
        end else if (req_addr != ADDR_CTRL) begin
          ack_error <= 1'b1;
        end
      end else begin
        case (req_addr)
          ADDR_ID: ack_rdata <= ID_VALUE;
          ADDR_CONFIG: ack_rdata <= CONFIG_VALUE;
          ADDR_CTRL: ack_rdata <= {31'd0, tbl_load};
          ADDR_STATUS: ack_rdata <= status;
          ADDR_JOBS_DONE: ack_rdata <= jobs_done;
          ADDR_ERRORS: ack_rdata <= errors;
          ADDR_LAST_ERROR: ack_rdata <= last_error;
          ADDR_STEP_COUNT: ack_rdata <= step_count;
          ADDR_UPDATES: ack_rdata <= updates;
          default: ack_error <= 1'b1;
        endcase
      end
    end
  end

  // table grant, held until TBL_LOAD clears
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_busy_seen <= 1'b1;
      grant         <= 1'b0;
    end else begin
      tbl_busy_seen <= tbl_busy;
      grant         <= tbl_load && (grant || (quiet && !tbl_busy_seen));
    end
  end

  // counters
  logic [2:0] nrm_count;
  logic [3:0] upd_count;

  always_comb begin
    nrm_count = 3'd0;
    for (int l = 0; l < 4; l++) begin
      nrm_count = nrm_count + 3'(nrm_delivered[l]);
    end
    upd_count = 4'd0;
    for (int b = 0; b < 8; b++) begin
      upd_count = upd_count + 4'(upd_written[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_done  <= 32'd0;
      errors     <= 32'd0;
      last_error <= 32'd0;
      step_count <= 32'd0;
      updates    <= 32'd0;
    end else begin
      jobs_done  <= jobs_done + 32'(done_sent);
      errors     <= errors + 32'(error_sent);
      step_count <= step_count + {28'd0, nrm_count, 1'b0};
      updates    <= updates + 32'(upd_count);
      if (error_sent) begin
        last_error <= error_word;
      end
    end
  end

endmodule
