// AXI4-Lite slave on axi_clk and the register file on clk.
//
// The slave takes one transaction at a time and passes it to the register
// file with a four-phase request and acknowledge: req stays up until ack,
// ack drops after req, and no new req rises while ack is up, so neither
// reset alone can make or repeat a request. The slave answers SLVERR when it
// sees the core down with a request open. The clocks are synchronous and
// every path between them is timed.
module mcg_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        clk,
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

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    REQUEST,
    RESPOND
  } state_t;

  // AXI side
  state_t      state;
  logic        core_up_seen;
  logic        write_ready;
  logic        read_ready;
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;

  // register file side
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;

  always_ff @(posedge axi_clk) begin
    core_up_seen <= core_up;
  end

  assign s_axi_awready = write_ready && core_up_seen;
  assign s_axi_wready = write_ready && core_up_seen;
  assign s_axi_arready = read_ready && core_up_seen;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state        <= IDLE;
      write_ready  <= 1'b0;
      read_ready   <= 1'b0;
      req          <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_up_seen && !ack) begin
            if (s_axi_awvalid && s_axi_wvalid) begin
              write_ready <= 1'b1;
              state       <= WRITE;
            end else if (s_axi_arvalid) begin
              read_ready <= 1'b1;
              state      <= READ;
            end
          end
        end
        WRITE: begin
          write_ready <= 1'b0;
          if (s_axi_awready && s_axi_awvalid && s_axi_wvalid) begin
            req   <= 1'b1;
            state <= REQUEST;
          end else begin
            state <= IDLE;
          end
        end
        READ: begin
          read_ready <= 1'b0;
          if (s_axi_arready && s_axi_arvalid) begin
            req   <= 1'b1;
            state <= REQUEST;
          end else begin
            state <= IDLE;
          end
        end
        REQUEST: begin
          if (ack || !core_up_seen) begin
            req          <= 1'b0;
            s_axi_bvalid <= req_write;
            s_axi_rvalid <= !req_write;
            state        <= RESPOND;
          end
        end
        RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state        <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request fields
  always_ff @(posedge axi_clk) begin
    if (state == WRITE) begin
      req_write <= 1'b1;
      req_addr  <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
    if (state == READ) begin
      req_write <= 1'b0;
      req_addr  <= s_axi_araddr;
    end
  end

  // response fields
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
    end else if (state == REQUEST && ack) begin
      s_axi_bresp <= ack_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rresp <= ack_error ? RESP_SLVERR : RESP_OKAY;
    end else if (state == REQUEST && !core_up_seen) begin
      s_axi_bresp <= RESP_SLVERR;
      s_axi_rresp <= RESP_SLVERR;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (state == REQUEST && ack) begin
      s_axi_rdata <= ack_rdata;
    end else if (state == REQUEST && !core_up_seen) begin
      s_axi_rdata <= 32'd0;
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
  // across a core reset is refused by the slave instead of taken twice.
  assign serve = req && !ack && core_up;
  assign aligned = req_addr[1:0] == 2'd0;
  assign in_table = req_addr[11:10] == 2'b10;
  assign status = {23'd0, tbl_busy_seen, lane_busy, 3'd0, grant};

  always_ff @(posedge clk) begin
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
    if (serve && req_write && in_table && grant) begin
      if (req_addr[2]) begin
        tbl_addr <= req_addr[9:3];
        tbl_data <= {req_wdata, held_low};
      end else begin
        held_low <= req_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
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
