// Threefry-2x32-20 with one call per cycle.
// The 26 serial additions (key start, 20 rounds, five key injections) are spread two per
// stage over 13 stages. The key is not carried along. The stage before each injection reads
// the seed of its lane, which the controller holds steady while the lane has words in flight,
// and registers the two key words, the second with the injection number already added, so
// the injection itself is two plain additions.
module mcg_ng_rng (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [1:0]       in_lane,
  input  logic [2:0]       in_underlying,
  input  logic [31:0]      in_c0,
  input  logic [31:0]      in_c1,
  input  logic [63:0]      in_key,
  input  logic [3:0][63:0] seed,
  output logic             out_valid,
  output logic [1:0]       out_lane,
  output logic [2:0]       out_underlying,
  output logic [31:0]      out_x0,
  output logic [31:0]      out_x1
);

  localparam int STAGES = 13;
  localparam logic [31:0] KEY_PARITY = 32'h1BD11BDA;

  // operation codes: 0 key start, 1 to 20 round r + 1, 21 to 25 injection i + 20
  function automatic int operation(input int index);
    int group;
    int place;
    if (index == 0) begin
      return 0;
    end
    group = (index - 1) / 5;
    place = (index - 1) % 5;
    if (place < 4) begin
      return 4 * group + place + 1;
    end
    return 21 + group;
  endfunction

  function automatic int rotation(input int round);
    case (round % 8)
      0: return 13;
      1: return 15;
      2: return 26;
      3: return 6;
      4: return 17;
      5: return 29;
      6: return 16;
      default: return 24;
    endcase
  endfunction

  function automatic logic [31:0] rotl(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [31:0] key_word(input logic [63:0] key, input int index);
    case (index % 3)
      0: return key[31:0];
      1: return key[63:32];
      default: return KEY_PARITY ^ key[31:0] ^ key[63:32];
    endcase
  endfunction

  // injection number of the keyed operation of a stage, -1 for none
  function automatic int injection_of(input int stage);
    int code;
    for (int index = 2 * stage; index <= 2 * stage + 1; index++) begin
      code = operation(index);
      if (code == 0) begin
        return 0;
      end
      if (code > 20) begin
        return code - 20;
      end
    end
    return -1;
  endfunction

  // key words {k[i+1] + i, k[i]} added by injection i
  function automatic logic [63:0] injection_words(input logic [63:0] key, input int injection);
    return {key_word(key, injection + 1) + 32'(injection), key_word(key, injection)};
  endfunction

  // one operation on {x1, x0}, where a keyed one adds the key words of its stage
  function automatic logic [63:0] apply(input int code, input logic [63:0] state, input logic [63:0] words);
    logic [31:0] x0;
    logic [31:0] x1;
    x0 = state[31:0];
    x1 = state[63:32];
    if (code == 0 || code > 20) begin
      x0 = x0 + words[31:0];
      x1 = x1 + words[63:32];
    end else begin
      x0 = x0 + x1;
      x1 = rotl(x1, rotation(code - 1)) ^ x0;
    end
    return {x1, x0};
  endfunction

  logic             valid [0:STAGES];
  logic [1:0]       lane [0:STAGES];
  logic [2:0]       underlying [0:STAGES];
  logic [63:0]      state [0:STAGES];
  logic [63:0]      words [0:STAGES];

  assign valid[0] = in_valid;
  assign lane[0] = in_lane;
  assign underlying[0] = in_underlying;
  assign state[0] = {in_c1, in_c0};
  assign words[0] = in_key;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [63:0] middle;
    logic [63:0] result;

    assign middle = apply(operation(2 * s), state[s], words[s]);
    assign result = apply(operation(2 * s + 1), middle, words[s]);

    if (s + 1 < STAGES && injection_of(s + 1) > 0) begin : g_key
      always_ff @(posedge clk) begin
        words[s + 1] <= injection_words(seed[lane[s]], injection_of(s + 1));
      end
    end else begin : g_no_key
      assign words[s + 1] = 64'd0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s + 1] <= 1'b0;
      end else begin
        valid[s + 1] <= valid[s];
      end
    end

    always_ff @(posedge clk) begin
      lane[s + 1] <= lane[s];
      underlying[s + 1] <= underlying[s];
      state[s + 1] <= result;
    end
  end

  assign out_valid = valid[STAGES];
  assign out_lane = lane[STAGES];
  assign out_underlying = underlying[STAGES];
  assign out_x0 = state[STAGES][31:0];
  assign out_x1 = state[STAGES][63:32];

endmodule
