// Update crossbar from four lanes to eight sum banks.
//
// Each lane's update lands in a skid buffer at the lane edge. Every bank has
// its own round-robin arbiter over the lanes whose waiting update names it,
// and grants at most every other cycle because a bank takes one update per
// two cycles. The granted update goes through the bank request register and
// ROUTE_STAGES route registers to the bank, with the spacing unchanged.
module mcg_xbar #(
  parameter int ROUTE_STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       upd_valid,
  output logic [3:0]       upd_ready,
  input  logic [3:0][63:0] upd_data,
  input  logic [3:0][7:0]  upd_pos,
  input  logic [3:0][2:0]  upd_greek,

  output logic [7:0]       bank_valid,
  output logic [7:0][7:0]  bank_addr,
  output logic [7:0][63:0] bank_data,

  output logic             busy
);

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int ENTRY = 75;

  logic [LANES-1:0]            land_valid;
  logic [LANES-1:0]            land_ready;
  logic [LANES-1:0][ENTRY-1:0] land_entry;

  logic [BANKS-1:0][LANES-1:0] request;
  logic [BANKS-1:0][LANES-1:0] grant;
  logic [BANKS-1:0][1:0]       last_grant;
  logic [BANKS-1:0]            cooldown;

  logic [BANKS-1:0]            req_valid;
  logic [BANKS-1:0][7:0]       req_addr;
  logic [BANKS-1:0][63:0]      req_data;

  // landing registers
  for (genvar l = 0; l < LANES; l++) begin : g_land
    mcg_skid #(
      .WIDTH (ENTRY)
    ) u_land (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (upd_valid[l]),
      .in_ready  (upd_ready[l]),
      .in_data   ({upd_greek[l], upd_pos[l], upd_data[l]}),
      .out_valid (land_valid[l]),
      .out_ready (land_ready[l]),
      .out_data  (land_entry[l])
    );
  end

  // per-bank round-robin arbiters
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        request[b][l] = land_valid[l] && (land_entry[l][74:72] == 3'(b));
      end
    end
  end

  always_comb begin
    logic [1:0] lane;
    grant = '0;
    lane = 2'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (!cooldown[b]) begin
        for (int step = LANES; step >= 1; step--) begin
          lane = last_grant[b] + 2'(step);
          if (request[b][lane]) begin
            grant[b] = '0;
            grant[b][lane] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      land_ready[l] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        land_ready[l] = land_ready[l] | grant[b][l];
      end
    end
  end

  // bank request registers
  for (genvar b = 0; b < BANKS; b++) begin : g_request
    logic [ENTRY-1:0] chosen;
    logic [1:0]       chosen_lane;

    always_comb begin
      chosen = '0;
      chosen_lane = 2'd0;
      for (int l = 0; l < LANES; l++) begin
        if (grant[b][l]) begin
          chosen = chosen | land_entry[l];
          chosen_lane = chosen_lane | 2'(l);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[b]  <= 1'b0;
        cooldown[b]   <= 1'b0;
        last_grant[b] <= 2'd3;
      end else begin
        req_valid[b] <= |grant[b];
        cooldown[b]  <= |grant[b];
        if (|grant[b]) begin
          last_grant[b] <= chosen_lane;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (|grant[b]) begin
        req_addr[b] <= chosen[71:64];
        req_data[b] <= chosen[63:0];
      end
    end
  end

  // route registers toward the banks
  logic [ROUTE_STAGES:0][BANKS-1:0]       stage_valid;
  logic [ROUTE_STAGES:0][BANKS-1:0][7:0]  stage_addr;
  logic [ROUTE_STAGES:0][BANKS-1:0][63:0] stage_data;

  assign stage_valid[0] = req_valid;
  assign stage_addr[0] = req_addr;
  assign stage_data[0] = req_data;

  for (genvar s = 1; s <= ROUTE_STAGES; s++) begin : g_route
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s] <= '0;
      end else begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (stage_valid[s-1][b]) begin
          stage_addr[s][b] <= stage_addr[s-1][b];
          stage_data[s][b] <= stage_data[s-1][b];
        end
      end
    end
  end

  assign bank_valid = stage_valid[ROUTE_STAGES];
  assign bank_addr = stage_addr[ROUTE_STAGES];
  assign bank_data = stage_data[ROUTE_STAGES];

  // anything between the lanes and the banks
  always_comb begin
    busy = |land_valid;
    for (int s = 0; s <= ROUTE_STAGES; s++) begin
      busy = busy | (|stage_valid[s]);
    end
  end

endmodule
