`timescale 1ps/1ps

module singida_dc_tb;

  import singida_dc_model_pkg::*;

  localparam int FRAME = 400;
  localparam real BASE_PERIOD_NS = 7.2727;   // clk_core of the base grade

  // register map
  localparam int REG_ID = 12'h000;
  localparam int REG_CONTROL = 12'h004;
  localparam int REG_STATUS = 12'h008;
  localparam int REG_MISMATCH = 12'h010;
  localparam int REG_SEQGAP = 12'h014;
  localparam int REG_TIMEOUT = 12'h018;
  localparam int REG_SWITCHES = 12'h01C;
  localparam int REG_OVERFLOW = 12'h020;
  localparam int REG_BRESET = 12'h030;
  localparam int REG_SETS = 12'h040;
  localparam int REG_GAIN = 12'h100;
  localparam int REG_SLICE = 12'h104;
  localparam int REG_STEP = 12'h108;
  localparam int REG_TAPSHIFT = 12'h10C;

  // PORTS

  logic        clk_core;
  logic        rst_n;
  logic        bclk [4];
  logic        rst_b_n [4];
  logic [9:0]  in_i [4];
  logic [9:0]  in_q [4];
  logic [2:0]  in_tag [4];
  logic        in_sof [4];
  logic        in_valid [4];

  wire  [9:0]  out_i;
  wire  [9:0]  out_q;
  wire  [7:0]  out_decision;
  wire  [2:0]  out_tag;
  wire         out_sof;
  wire         out_valid;
  wire         clk_axi_out;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  singida_dc dut (
    .bclk0(bclk[0]), .rst_b0_n(rst_b_n[0]), .b0_i(in_i[0]), .b0_q(in_q[0]), .b0_tag(in_tag[0]), .b0_sof(in_sof[0]), .b0_valid(in_valid[0]),
    .bclk1(bclk[1]), .rst_b1_n(rst_b_n[1]), .b1_i(in_i[1]), .b1_q(in_q[1]), .b1_tag(in_tag[1]), .b1_sof(in_sof[1]), .b1_valid(in_valid[1]),
    .bclk2(bclk[2]), .rst_b2_n(rst_b_n[2]), .b2_i(in_i[2]), .b2_q(in_q[2]), .b2_tag(in_tag[2]), .b2_sof(in_sof[2]), .b2_valid(in_valid[2]),
    .bclk3(bclk[3]), .rst_b3_n(rst_b_n[3]), .b3_i(in_i[3]), .b3_q(in_q[3]), .b3_tag(in_tag[3]), .b3_sof(in_sof[3]), .b3_valid(in_valid[3]),
    .clk_core(clk_core), .rst_n(rst_n),
    .out_i(out_i), .out_q(out_q), .out_decision(out_decision), .out_tag(out_tag), .out_sof(out_sof), .out_valid(out_valid),
    .clk_axi_out(clk_axi_out),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .scan_en(scan_en), .scan_in(scan_in), .test_mode(test_mode), .scan_out(scan_out)
  );

  // ERRORS

  int     error_count = 0;
  string  scenario_name;
  longint scenario_deadline_ps = -1;
  bit     scenario_expired;
  string test_name;
  bit    trace = 0;

  int    error_kinds [string];

  // every kind of error is printed a few times, and all are counted
  function automatic void fail(string message);
    string kind;
    error_count++;
    kind = "";
    for (int n = 0; n < message.len() && kind.len() < 40; n++)
      if (message[n] < "0" || message[n] > "9") kind = {kind, message.substr(n, n)};
    if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 4) $display("BENCH ERROR %0.3f ns: %s", $realtime / 1000.0, message);
    else if (error_kinds[kind] == 5) $display("BENCH ERROR %0.3f ns: more of this kind follow", $realtime / 1000.0);
  endfunction

  // a run of a sequence that passes its time limit fails, and its waits end
  function automatic bit expired();
    if (scenario_deadline_ps < 0 || longint'($time) <= scenario_deadline_ps) return 0;
    if (!scenario_expired) fail($sformatf("%s still running at its time limit", scenario_name));
    scenario_expired = 1;
    return 1;
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime / 1000.0, message);
  endfunction

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // RUN SETTINGS

  int  frame_tags [$];
  int  tag_override [4][int];         // tag of branch b in a frame
  int  skew [4];
  int  ppm [4];
  int  phase_ps [4];
  int  alpha [4];                    // channel echo in 1/64 of the previous symbol, in phase
  int  alpha_q [4];                  // and in quadrature
  int  frame_burst_start;
  int  frame_burst_length;
  int  initial_burst;
  bit  steering;
  bit  spread_samples;                // samples spread evenly, not constellation points
  bit  all_markers;                   // every symbol carries a start of frame
  int  slowest;
  int  start_enables;                 // BRANCH_EN written with the profiles
  int  silent_from [4];               // symbols that go by on schedule with valid low
  int  silent_until [4];
  int  unmarked_from [4];             // symbols sent without their start of frame
  int  unmarked_until [4];
  int  stray_tags [int];              // a start of frame inside a frame, with the tag of the rest of it

  int  tx_modulation [8];
  int  tx_half [8];
  int  tx_gain [8];
  int  tx_shift [8];
  int  tx_step [8];

  int  total_symbols;
  real stream_start_ps;
  bit  stream_on;

  // CLOCKS
  // The core period that sign-off passes (+period_ns) sets the grade. The
  // branch clocks and the symbol schedule are the base grade's scaled by
  // period_ns / 7.2727, which is exactly 1.0 at the base grade, so that its
  // runs keep every time to the picosecond. Taken from the simulated core
  // period instead, they would move by a few ps there.
  real    grade;
  real    bclk_nominal_ps;
  real    symbol_ps;

  int     core_half_ps;
  longint core_period_ps;
  longint core_first_ps;
  longint core_edge = -1;
  int     bclk_period_ps [4];

  function automatic longint time_of_edge(longint clock_edge);
    return core_first_ps + clock_edge * core_period_ps;
  endfunction

  function automatic longint edge_of_time(longint time_ps);
    return (time_ps - core_first_ps) / core_period_ps;
  endfunction

  function automatic bit on_core_edge(longint time_ps);
    return time_ps >= core_first_ps && (time_ps - core_first_ps) % core_period_ps == 0;
  endfunction

  function automatic real period_ns_given();
    real period_ns;
    period_ns = BASE_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", period_ns));
    return period_ns;
  endfunction

  function automatic void set_grade();
    grade = period_ns_given() / BASE_PERIOD_NS;
    bclk_nominal_ps = grade * (1.0e6 / 34.0);
    symbol_ps = 2.0 * bclk_nominal_ps;
  endfunction

  // a time of the base grade's schedule at the simulated grade
  function automatic longint grade_ps(real base_ps);
    return longint'(base_ps * grade);
  endfunction

  initial begin
    core_half_ps = int'(period_ns_given() * 500.0 + 0.5);
    core_period_ps = 2 * core_half_ps;
    core_first_ps = core_half_ps;
    clk_core = 0;
    forever begin
      #(core_half_ps);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    if (trace && core_edge < 5) $display("TRACE core edge %0d at %0d ps, expected %0d, realtime %f half %0d", core_edge, now_ps(), time_of_edge(core_edge), $time, core_half_ps);
  end

  longint bclk_edge_ps [4];
  longint bclk_edges [4];

  for (genvar b = 0; b < 4; b++) begin : branch_clock
    initial begin
      bclk[b] = 0;
      bclk_edge_ps[b] = -1;
      bclk_edges[b] = 0;
      wait (bclk_period_ps[b] != 0);
      #(grade_ps(phase_ps[b]));
      forever begin
        bclk[b] = 1;
        #(bclk_period_ps[b] / 2);
        bclk[b] = 0;
        #(bclk_period_ps[b] - bclk_period_ps[b] / 2);
      end
    end
  end

  longint axi_edge_ps = -1;
  always @(posedge clk_axi_out) begin
    axi_edge_ps = now_ps();
    if (trace) $display("TRACE clk_axi_out rises at %0d ps", axi_edge_ps);
  end

  // STREAM CONTENT

  function automatic int unsigned mix(int unsigned a, int unsigned b);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15) * 32'h85EBCA77;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int profile_of(int symbol);
    int profile;
    profile = frame_tags[symbol / FRAME];
    foreach (stray_tags[marked]) if (marked / FRAME == symbol / FRAME && marked <= symbol) profile = stray_tags[marked];
    return profile;
  endfunction

  // a branch may carry another tag for a whole frame, for the vote
  function automatic int branch_tag(int branch, int symbol);
    if (tag_override[branch].exists(symbol / FRAME)) return tag_override[branch][symbol / FRAME];
    return profile_of(symbol);
  endfunction

  function automatic int control_word(int enables, bit adapt);
    return ((enables & 4'hF) << 4) | adapt;
  endfunction

  function automatic bit marker_of(int branch, int symbol);
    if (symbol >= unmarked_from[branch] && symbol < unmarked_until[branch]) return 0;
    return all_markers || (symbol % FRAME) == 0 || stray_tags.exists(symbol);
  endfunction

  function automatic int tx_levels(int profile);
    return levels_of(tx_modulation[profile]);
  endfunction

  function automatic int point_index_i(int symbol);
    return mix(symbol, 1) & (tx_levels(profile_of(symbol)) - 1);
  endfunction

  function automatic int point_index_q(int symbol);
    return mix(symbol, 2) & (tx_levels(profile_of(symbol)) - 1);
  endfunction

  function automatic int expected_decision(int symbol);
    return (point_index_q(symbol) << 4) | point_index_i(symbol);
  endfunction

  // transmitted value at the branch input scale
  function automatic real tx_value(int symbol, bit quadrature);
    int  profile;
    int  index;
    real scale;
    if (symbol < 0) return 0.0;
    profile = profile_of(symbol);
    index = quadrature ? point_index_q(symbol) : point_index_i(symbol);
    scale = real'(1 << tx_shift[profile]) * 256.0 / real'(tx_gain[profile]);
    return real'((2 * index - (tx_levels(profile) - 1)) * tx_half[profile]) * scale;
  endfunction

  function automatic int sample(int branch, int symbol, bit quadrature);
    real value;
    real echo;
    int  noise;
    int  rounded;
    if (spread_samples) return int'(mix(symbol * 8 + branch * 2 + quadrature, 4) % 801) - 400;

    // complex echo of the previous symbol
    if (quadrature)
      echo = real'(alpha[branch]) * tx_value(symbol - 1, 1) + real'(alpha_q[branch]) * tx_value(symbol - 1, 0);
    else
      echo = real'(alpha[branch]) * tx_value(symbol - 1, 0) - real'(alpha_q[branch]) * tx_value(symbol - 1, 1);
    value = tx_value(symbol, quadrature) + echo / 64.0;
    noise = int'(mix(symbol * 8 + branch * 2 + quadrature, 3) % 5) - 2;
    rounded = int'(value) + noise;
    if (rounded > 511) rounded = 511;
    if (rounded < -512) rounded = -512;
    return rounded;
  endfunction

  function automatic bit [31:0] entry_word(int branch, int symbol, int serial);
    bit [9:0] i_bits;
    bit [9:0] q_bits;
    bit [2:0] tag;
    bit       sof;
    i_bits = 10'(sample(branch, symbol, 0));
    q_bits = 10'(sample(branch, symbol, 1));
    tag = 3'(branch_tag(branch, symbol));
    sof = marker_of(branch, symbol);
    return {4'b0, 4'(serial), sof, tag, q_bits, i_bits};
  endfunction

  // BRANCH DRIVERS AND WRITER EXPECTATION

  typedef struct {
    int        symbol;
    bit [31:0] word;
    longint    edge_ps;
  } offer_t;

  offer_t offered [4][$];
  int     next_symbol [4];
  int     last_offered [4];
  bit     repeat_pending [4];
  int     drop_symbol [4];
  int     repeat_symbol [4];
  int     stall_symbol [4];
  int     burst_from [4];
  int     burst_until [4];
  bit     single_drop [4];
  int     fill_cap [4];
  longint hold_until_ps [4];
  int     hold_symbol [4];
  int     writer_edges [4];              // edges since the writer's reset was released
  int     writer_sequence [4];
  longint write_delay_ps [4];
  longint stalled_since [4];
  longint release_plan_ps [4];

  function automatic real due_ps(int branch, int symbol, bit burst = 1);
    real due;
    int  position;
    position = symbol % FRAME;
    due = stream_start_ps + real'(symbol + skew[branch]) * symbol_ps;
    if (symbol < initial_burst) return stream_start_ps + real'(skew[branch]) * symbol_ps;

    // an initial burst keeps the buffers that far ahead of the line-rate schedule
    due -= real'(initial_burst) * bclk_nominal_ps;
    if (burst && symbol >= burst_from[branch] && symbol < burst_until[branch]) return 0.0;
    if (frame_burst_length > 0 && position >= frame_burst_start && position < frame_burst_start + frame_burst_length)
      due -= real'(position - frame_burst_start) * bclk_nominal_ps;
    return due;
  endfunction

  // DR-1 coverage: write phase of each switch set's last entry
  bit     phase_covered [8];
  bit     phase_targeted [8];
  longint slot_origin = -1;             // core clock_edge of slot 0, cycle 0

  function automatic void steer(int branch, int symbol, longint edge_ps);
    longint candidate;
    longint slot_ps;
    longint offset;
    int     bin;
    real    fraction;
    hold_symbol[branch] = symbol;
    hold_until_ps[branch] = 0;
    if (slot_origin < 0 || write_delay_ps[branch] < 0) return;
    slot_ps = 8 * core_period_ps;
    for (int n = 0; n < 160; n++) begin
      candidate = edge_ps + longint'(n) * bclk_period_ps[branch];
      if (real'(candidate) < due_ps(branch, symbol)) continue;
      offset = (candidate + write_delay_ps[branch] - time_of_edge(slot_origin)) % slot_ps;
      bin = int'(offset / core_period_ps);
      fraction = real'(offset % core_period_ps) / real'(core_period_ps);
      if (!phase_targeted[bin] && fraction > 0.2 && fraction < 0.8) begin
        phase_targeted[bin] = 1;
        hold_until_ps[branch] = candidate;
        return;
      end
    end
  endfunction

  function automatic void choose_offer(int branch, longint edge_ps);
    int symbol;
    in_valid[branch] = 0;
    if (!stream_on) return;
    if (repeat_pending[branch]) begin
      repeat_pending[branch] = 0;
      symbol = last_offered[branch];
    end else begin
      symbol = next_symbol[branch];
      if (symbol >= total_symbols) return;
      if (symbol == drop_symbol[branch]) begin
        drop_symbol[branch] = -1;
        next_symbol[branch]++;
        symbol++;
        if (symbol >= total_symbols) return;
      end
      if (symbol == stall_symbol[branch]) begin
        if (release_plan_ps[branch] < 0 || edge_ps <= release_plan_ps[branch]) begin
          if (stalled_since[branch] < 0) stalled_since[branch] = edge_ps;
          return;
        end
        stall_symbol[branch] = -1;
        release_plan_ps[branch] = -1;
      end
      if (steering && branch == slowest && symbol % FRAME == 0 && symbol > 0 && hold_symbol[branch] != symbol)
        steer(branch, symbol, edge_ps);
      if (edge_ps < hold_until_ps[branch] && hold_symbol[branch] == symbol) return;
      if (real'(edge_ps) < due_ps(branch, symbol)) return;

      // a silent branch lets its symbols go by on schedule
      if (symbol >= silent_from[branch] && symbol < silent_until[branch]) begin
        next_symbol[branch]++;
        return;
      end

      // the burst ends with the first symbol that finds the buffer full
      if (single_drop[branch] && symbol < burst_until[branch] &&
          entries[branch].size() - (last_fetched[branch] + 1) + offered[branch].size() >= 256) begin
        burst_until[branch] = symbol + 1;
        single_drop[branch] = 0;
      end

      // a branch ahead of its schedule keeps its buffer below a cap
      if (fill_cap[branch] > 0 && real'(edge_ps) < due_ps(branch, symbol, 0) &&
          entries[branch].size() - (last_fetched[branch] + 1) + offered[branch].size() >= fill_cap[branch])
        return;
      next_symbol[branch]++;
      if (symbol == repeat_symbol[branch]) begin
        repeat_symbol[branch] = -1;
        repeat_pending[branch] = 1;
      end
    end
    last_offered[branch] = symbol;
    in_valid[branch] = 1;
    in_i[branch] = 10'(sample(branch, symbol, 0));
    in_q[branch] = 10'(sample(branch, symbol, 1));
    in_tag[branch] = 3'(branch_tag(branch, symbol));
    in_sof[branch] = marker_of(branch, symbol);
  endfunction

  for (genvar b = 0; b < 4; b++) begin : branch_driver
    always @(negedge rst_n or negedge rst_b_n[b]) begin
      writer_edges[b] = 0;
      writer_sequence[b] = 0;
    end

    always @(posedge bclk[b]) begin
      longint edge_ps;
      offer_t offer;
      edge_ps = now_ps();
      bclk_edge_ps[b] = edge_ps;
      bclk_edges[b]++;

      // the writer registers this clock_edge's symbol
      if (!rst_n || !rst_b_n[b]) writer_edges[b] = 0;
      else if (writer_edges[b] < 1000) writer_edges[b]++;
      if (writer_edges[b] == 0) writer_sequence[b] = 0;
      if (trace && writer_edges[b] <= 5 && writer_edges[b] > 0)
        $display("TRACE bclk%0d edge %0d after release at %0d ps: valid %0d symbol %0d", b, writer_edges[b], edge_ps, in_valid[b], last_offered[b]);
      if (in_valid[b] === 1'b1 && writer_edges[b] >= 3) begin
        offer.symbol = last_offered[b];
        offer.word = entry_word(b, last_offered[b], writer_sequence[b]);
        offer.edge_ps = edge_ps;
        offered[b].push_back(offer);
        writer_sequence[b] = (writer_sequence[b] + 1) % 16;
      end

      // Next clock_edge's symbol, inside the input delay window. No offer is
      // made in test mode, where the power-up check drives the inputs and the
      // writers run on clk_core.
      #(5ns);
      if (!test_mode) choose_offer(b, edge_ps + bclk_period_ps[b]);
    end
  end

  // AXI MASTER

  typedef struct {
    bit          write;
    bit [11:0]   address;
    bit [31:0]   data;
    bit [3:0]    strobe;
    longint      at_edge;            // axi clock_edge to aim at, or -1
    int          lag;                // axi edges from the address beat to the data beat, negative for data first
    int          tag;
  } axi_request_t;

  typedef struct {
    bit [31:0]   data;
    bit [1:0]    response;
    longint      clock_edge;               // handshake clock_edge of the address
    int          tag;
  } axi_result_t;

  axi_request_t write_queue [$];
  axi_request_t read_queue [$];
  axi_result_t  write_done [int];
  axi_result_t  read_done [int];
  int           axi_tag = 0;

  typedef enum {CHANNEL_IDLE, CHANNEL_WAIT, CHANNEL_VALID, CHANNEL_RESPONSE} channel_state_t;
  channel_state_t write_state;
  channel_state_t read_state;
  axi_request_t   write_current;
  bit             address_beat_taken;
  bit             data_beat_taken;
  int             beat_wait;
  axi_request_t   read_current;
  axi_result_t    write_result;
  axi_result_t    read_result;

  // values just before the coming clock_edge
  logic pre_awvalid, pre_awready, pre_wvalid, pre_wready, pre_bvalid, pre_bready;
  logic pre_arvalid, pre_arready, pre_rvalid, pre_rready;
  logic [31:0] pre_rdata;
  bit   pre_valid_sample = 0;
  bit   bready_policy = 1;
  bit   rready_policy = 1;

  // register shadow and history of taken writes
  typedef struct {
    longint clock_edge;
    int     value;
    bit     cleared;       // a give-up's clear of a CONTROL enable bit, not a write
  } register_write_t;

  register_write_t register_history [1024][$];
  int              shadow [1024];

  function automatic int register_mask(int address);
    if (address == REG_CONTROL) return 32'hF1;
    if (address >= REG_GAIN && address < REG_GAIN + 8 * 16) begin
      case (address & 12'hC)
        12'h0: return 32'hFFF;
        12'h4: return 32'h31FF;
        12'h8: return 32'hFF;
        default: return 32'h7;
      endcase
    end
    return 0;
  endfunction

  function automatic int register_reset(int address);
    if (address == REG_ID) return 32'h5344_4301;
    if (address == REG_CONTROL) return 32'hF1;
    if (address >= REG_GAIN && address < REG_GAIN + 8 * 16) begin
      case (address & 12'hC)
        12'h0: return 32'h100;
        12'h4: return 32'h020;
        default: return 0;
      endcase
    end
    return 0;
  endfunction

  function automatic void reset_registers();
    for (int n = 0; n < 1024; n++) begin
      register_history[n].delete();
      shadow[n] = register_reset(n * 4);
    end
  endfunction

  function automatic void register_written(int address, int data, int strobe, longint clock_edge);
    int mask;
    int merged;
    register_write_t entry;
    mask = register_mask(address);
    if (mask == 0) return;
    if (address == REG_CONTROL && !strobe[0]) return;
    merged = shadow[address / 4];
    for (int byte_lane = 0; byte_lane < 4; byte_lane++)
      if (strobe[byte_lane]) begin
        merged &= ~(32'hFF << (8 * byte_lane));
        merged |= data & (32'hFF << (8 * byte_lane));
      end
    merged &= mask;
    shadow[address / 4] = merged;
    entry.clock_edge = clock_edge;
    entry.value = merged;
    entry.cleared = 0;
    register_history[address / 4].push_back(entry);
  endfunction

  // The deskew clears the enable bit of a joiner that it gave up on at the
  // commit edge. A CONTROL write taken at that edge wins, and the bench learns
  // of the clear only from the set's output, so the entry goes in by its edge.
  localparam int CLEAR_DELAY = 0;

  int control_clears_lost;

  function automatic void control_cleared(int branch, longint commit_edge);
    register_write_t entry;
    int              position;
    longint          clear_edge;
    clear_edge = commit_edge + CLEAR_DELAY;
    position = register_history[REG_CONTROL / 4].size();
    foreach (register_history[REG_CONTROL / 4][n]) begin
      // joiners given up at one edge clear their bits together
      if (register_history[REG_CONTROL / 4][n].clock_edge == clear_edge && register_history[REG_CONTROL / 4][n].cleared) begin
        register_history[REG_CONTROL / 4][n].value &= ~(1 << (4 + branch));
        shadow[REG_CONTROL / 4] = register_at(REG_CONTROL, 64'h7FFF_FFFF_FFFF_FFFF);
        note($sformatf("branch %0d given up at edge %0d too, CONTROL now 0x%02x", branch, commit_edge, shadow[REG_CONTROL / 4]));
        return;
      end
      if (register_history[REG_CONTROL / 4][n].clock_edge == clear_edge) begin
        note($sformatf("CONTROL write at edge %0d meets the clear of branch %0d and is taken whole", clear_edge, branch));
        control_clears_lost++;
        return;
      end
      if (register_history[REG_CONTROL / 4][n].clock_edge > clear_edge) begin
        position = n;
        break;
      end
    end
    entry.clock_edge = clear_edge;
    entry.value = register_at(REG_CONTROL, clear_edge + 1) & ~(1 << (4 + branch));
    entry.cleared = 1;
    register_history[REG_CONTROL / 4].insert(position, entry);
    shadow[REG_CONTROL / 4] = register_at(REG_CONTROL, 64'h7FFF_FFFF_FFFF_FFFF);
    note($sformatf("branch %0d given up at edge %0d, CONTROL now 0x%02x", branch, commit_edge, shadow[REG_CONTROL / 4]));
  endfunction

  // branches enabled at a decision edge: writes taken at earlier edges
  function automatic bit [3:0] enabled_at(longint clock_edge);
    return 4'(register_at(REG_CONTROL, clock_edge) >> 4);
  endfunction

  // value that a stage loading at this clock_edge uses
  function automatic int register_at(int address, longint clock_edge);
    int value;
    value = register_reset(address);
    foreach (register_history[address / 4][n])
      if (register_history[address / 4][n].clock_edge < clock_edge) value = register_history[address / 4][n].value;
    return value;
  endfunction

  function automatic register_view_t view_of(longint issue_edge);
    register_view_t view;
    for (int p = 0; p < 8; p++) begin
      int slice;
      view.gain[p] = register_at(REG_GAIN + 16 * p, issue_edge + 13) & 12'hFFF;
      slice = register_at(REG_SLICE + 16 * p, issue_edge + 16);
      view.half[p] = slice & 9'h1FF;
      view.modulation[p] = (slice >> 12) & 3;
      view.step[p] = register_at(REG_STEP + 16 * p, issue_edge + 21) & 8'hFF;
      view.tap_shift[p] = register_at(REG_TAPSHIFT + 16 * p, issue_edge - 8) & 7;
    end
    view.adapt = register_at(REG_CONTROL, issue_edge + 21) & 1;
    return view;
  endfunction

  task automatic axi_write(input int address, input int data, input int strobe = 4'hF, input longint at_edge = -1,
                           output longint taken_edge, input int lag = 0);
    axi_request_t request;
    request.write = 1;
    request.address = 12'(address);
    request.data = data;
    request.strobe = 4'(strobe);
    request.at_edge = at_edge;
    request.lag = lag;
    request.tag = axi_tag++;
    write_queue.push_back(request);
    while (!write_done.exists(request.tag)) @(checked);
    taken_edge = write_done[request.tag].clock_edge;
    if (write_done[request.tag].response != 2'b00) fail($sformatf("write to 0x%03x answered %0d", address, write_done[request.tag].response));
    write_done.delete(request.tag);
  endtask

  task automatic axi_read(input int address, output int data, input longint at_edge = -1, output longint taken_edge);
    axi_request_t request;
    request.write = 0;
    request.address = 12'(address);
    request.at_edge = at_edge;
    request.lag = 0;
    request.tag = axi_tag++;
    read_queue.push_back(request);
    while (!read_done.exists(request.tag)) @(checked);
    data = read_done[request.tag].data;
    taken_edge = read_done[request.tag].clock_edge;
    if (read_done[request.tag].response != 2'b00) fail($sformatf("read of 0x%03x answered %0d", address, read_done[request.tag].response));
    read_done.delete(request.tag);
  endtask

  task automatic write_register(input int address, input int data);
    longint clock_edge;
    axi_write(address, data, 4'hF, -1, clock_edge);
  endtask

  // transfers that run beside the calling process
  bit        background_write_done;
  longint    background_write_edge;
  bit        background_read_done;
  longint    background_read_edge;
  int        background_read_data;

  event      background_write_go;
  event      background_read_go;
  int        background_address [2];
  int        background_data;
  int        background_strobe;
  longint    background_at [2];

  task automatic background_write(input int address, input int data, input int strobe = 4'hF, input longint at_edge = -1);
    background_address[0] = address;
    background_data = data;
    background_strobe = strobe;
    background_at[0] = at_edge;
    background_write_done = 0;
    -> background_write_go;
  endtask

  task automatic background_read(input int address, input longint at_edge = -1);
    background_address[1] = address;
    background_at[1] = at_edge;
    background_read_done = 0;
    -> background_read_go;
  endtask

  always begin
    longint taken;
    @(background_write_go);
    axi_write(background_address[0], background_data, background_strobe, background_at[0], taken);
    background_write_edge = taken;
    background_write_done = 1;
  end

  always begin
    longint taken;
    int     value;
    @(background_read_go);
    axi_read(background_address[1], value, background_at[1], taken);
    background_read_edge = taken;
    background_read_data = value;
    background_read_done = 1;
  end

  task automatic check_register(input int address, input int expected, input string what);
    int     data;
    longint clock_edge;
    axi_read(address, data, -1, clock_edge);
    if (data != expected) fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", what, address, data, expected));
  endtask

  // the clock_edge just taken was an axi clock_edge
  function automatic bit axi_edge_now();
    return axi_edge_ps == time_of_edge(core_edge) && core_edge >= 0;
  endfunction

  function automatic bit next_is_axi_edge();
    return axi_edge_ps >= 0 && axi_edge_ps == time_of_edge(core_edge - 1);
  endfunction

  function automatic void axi_step();
    bit edge_was_axi;
    edge_was_axi = pre_valid_sample && axi_edge_now();

    // write channel: a beat taken alone drops its ready until its partner comes
    if (edge_was_axi && write_state != CHANNEL_RESPONSE) begin
      if (address_beat_taken && pre_awready) fail("awready high while an address beat is held");
      if (data_beat_taken && pre_wready) fail("wready high while a data beat is held");
      if (!address_beat_taken && !data_beat_taken && pre_awready != pre_wready) fail("awready and wready differ with no beat held");
    end
    if (edge_was_axi && write_state == CHANNEL_VALID) begin
      if (pre_awvalid && pre_awready) begin
        address_beat_taken = 1;
        s_axi_awvalid = 0;
      end
      if (pre_wvalid && pre_wready) begin
        data_beat_taken = 1;
        s_axi_wvalid = 0;
      end
      if (beat_wait > 0) begin
        beat_wait--;
        if (beat_wait == 0) begin
          if (write_current.lag > 0) s_axi_wvalid = 1;
          else s_axi_awvalid = 1;
        end
      end
      if (address_beat_taken && data_beat_taken) begin
        write_result.clock_edge = core_edge;
        write_result.tag = write_current.tag;
        register_written(write_current.address & 12'hFFC, write_current.data, write_current.strobe, core_edge);
        write_state = CHANNEL_RESPONSE;
        address_beat_taken = 0;
        data_beat_taken = 0;
      end
    end
    if (edge_was_axi && write_state == CHANNEL_RESPONSE && core_edge == write_result.clock_edge + 2 && !pre_bvalid && s_axi_bvalid !== 1'b1)
      fail("bvalid did not rise at the edge after the write");
    if (edge_was_axi && write_state == CHANNEL_RESPONSE && core_edge == write_result.clock_edge && s_axi_bvalid === 1'b1)
      fail("bvalid rose at the write edge");
    if (edge_was_axi && write_state == CHANNEL_RESPONSE && pre_bvalid && pre_bready) begin
      write_done[write_result.tag] = write_result;
      write_state = CHANNEL_IDLE;
    end
    if (write_state == CHANNEL_RESPONSE && s_axi_bvalid === 1'b1) write_result.response = s_axi_bresp;
    if (write_state != CHANNEL_RESPONSE && s_axi_bvalid === 1'b1) fail("bvalid without a write");
    if (write_state == CHANNEL_IDLE && write_queue.size() > 0) begin
      write_current = write_queue.pop_front();
      write_state = CHANNEL_WAIT;
    end
    if (write_state == CHANNEL_WAIT && (write_current.at_edge < 0 || write_current.at_edge == core_edge + 1)) begin
      s_axi_awaddr = write_current.address;
      s_axi_wdata = write_current.data;
      s_axi_wstrb = write_current.strobe;
      s_axi_awvalid = write_current.lag >= 0;
      s_axi_wvalid = write_current.lag <= 0;
      beat_wait = write_current.lag < 0 ? -write_current.lag : write_current.lag;
      address_beat_taken = 0;
      data_beat_taken = 0;
      write_state = CHANNEL_VALID;
    end else if (write_state == CHANNEL_WAIT && write_current.at_edge <= core_edge) begin
      fail($sformatf("write to 0x%03x aimed at edge %0d came too late", write_current.address, write_current.at_edge));
      write_current.at_edge = -1;
    end
    s_axi_bready = bready_policy;

    // read channel
    if (edge_was_axi && read_state == CHANNEL_VALID && pre_arvalid && pre_arready) begin
      read_result.clock_edge = core_edge;
      read_result.tag = read_current.tag;
      read_state = CHANNEL_RESPONSE;
      s_axi_arvalid = 0;
      s_axi_araddr = ~read_current.address;     // the held response must not follow the address
      if (s_axi_rvalid !== 1'b1) fail("rvalid did not rise at the read edge");
      read_result.data = s_axi_rdata;
      read_result.response = s_axi_rresp;
    end else if (read_state == CHANNEL_RESPONSE && s_axi_rvalid === 1'b1 && s_axi_rdata !== read_result.data)
      fail("rdata changed while rvalid was high");
    if (edge_was_axi && read_state == CHANNEL_RESPONSE && pre_rvalid && pre_rready && read_result.clock_edge != core_edge) begin
      read_done[read_result.tag] = read_result;
      read_state = CHANNEL_IDLE;
    end
    if (read_state != CHANNEL_RESPONSE && s_axi_rvalid === 1'b1) fail("rvalid without a read");
    if (read_state == CHANNEL_IDLE && read_queue.size() > 0) begin
      read_current = read_queue.pop_front();
      read_state = CHANNEL_WAIT;
    end
    if (read_state == CHANNEL_WAIT && (read_current.at_edge < 0 || read_current.at_edge == core_edge + 1)) begin
      s_axi_araddr = read_current.address;
      s_axi_arvalid = 1;
      read_state = CHANNEL_VALID;
    end else if (read_state == CHANNEL_WAIT && read_current.at_edge <= core_edge) begin
      fail($sformatf("read of 0x%03x aimed at edge %0d came too late", read_current.address, read_current.at_edge));
      read_current.at_edge = -1;
    end
    s_axi_rready = rready_policy;
  endfunction

  function automatic void axi_capture();
    pre_awvalid = s_axi_awvalid;
    pre_awready = s_axi_awready === 1'b1;
    pre_wvalid = s_axi_wvalid;
    pre_wready = s_axi_wready === 1'b1;
    pre_bvalid = s_axi_bvalid === 1'b1;
    pre_bready = s_axi_bready;
    pre_arvalid = s_axi_arvalid;
    pre_arready = s_axi_arready === 1'b1;
    pre_rvalid = s_axi_rvalid === 1'b1;
    pre_rready = s_axi_rready;
    pre_valid_sample = 1;
  endfunction

  // next axi clock_edge at or after this core clock_edge
  function automatic longint axi_edge_from(longint clock_edge);
    longint last;
    last = edge_of_time(axi_edge_ps);
    if ((clock_edge - last) % 2 == 0) return clock_edge;
    return clock_edge + 1;
  endfunction

  // PROBE: MEMORY IDENTITIES

  localparam int KIND_UNKNOWN = -1;
  localparam int KIND_BANK = 4;

  int  memory_kind [16];
  bit  [3:0] bank_lanes [16];           // lanes a bank can still be
  bench_probe_pkg::access_t held_accesses [$];

  function automatic void classify(bench_probe_pkg::access_t access);
    int hits;
    int kind;
    if (memory_kind[access.memory] != KIND_UNKNOWN || access.port_b) return;
    hits = 0;
    kind = KIND_UNKNOWN;
    if (on_core_edge(access.time_ps)) begin
      hits++;
      kind = KIND_BANK;
    end
    for (int b = 0; b < 4; b++)
      if (bclk_edge_ps[b] == access.time_ps) begin
        hits++;
        kind = b;
      end
    if (hits == 1) begin
      memory_kind[access.memory] = kind;
      if (kind == KIND_BANK) bank_lanes[access.memory] = 4'hF;
    end
  endfunction

  // ELASTIC BUFFER TRAFFIC

  typedef struct {
    int        symbol;
    int        frame;
    bit        sof;
    int        serial;
    bit [31:0] word;
    longint    write_ps;
    longint    fetch_edge;
    bit        committed;
    int        address;
  } buffer_entry_t;

  typedef struct {
    longint clock_edge;
    int     entry;
  } fetch_t;

  buffer_entry_t entries [4][$];
  int            address_entry [4][256];
  fetch_t        fetches [4][$];
  int            last_fetched [4];
  int            last_write_address [4];
  longint        last_drop_edge [4];
  longint        branch_reset_edge [4];    // core clock_edge of the latest branch reset assertion
  longint        branch_release_edge [4];  // and of its release
  int            expected_overflow [4];
  longint        dropped_offers [4][$];    // bclk edge of each symbol that found the buffer full
  int            expected_breset [4];
  longint        core_reset_edge = -1;

  typedef struct {
    int     branch;
    int     entry;
    longint next_edge;
  } released_marker_t;

  released_marker_t released_markers [$];
  int               expected_timeout;
  longint           timeout_edges [$];     // core edge of each release
  int               expected_mismatch;
  int               expected_seqgap;

  function automatic void reset_buffers();
    for (int b = 0; b < 4; b++) begin
      entries[b].delete();
      fetches[b].delete();
      offered[b].delete();
      for (int a = 0; a < 256; a++) address_entry[b][a] = -1;
      last_fetched[b] = -1;
      last_write_address[b] = -1;
      dropped_offers[b].delete();
      pointer_seen[0][b] = -1;
      pointer_seen[1][b] = -1;
      pointer_resync[b] = 0;
    end
    released_markers.delete();
  endfunction

  // GRAY POINTERS
  // Each access shows the pointer of its side: a write at address a leaves the
  // write pointer at a+1, and a read at a finds the read pointer at a. Between
  // accesses a pointer may not move, so every edge changes a Gray pointer by
  // one bit at most. The read pointer jumps only under a branch reset.
  int pointer_seen [2][4];             // [read or write][branch], 9 bits, or -1
  int gray_checks;

  function automatic int gray_of(int value);
    return (value ^ (value >> 1)) & 9'h1FF;
  endfunction

  bit pointer_resync [4];               // a branch reset lets the read pointer jump

  function automatic void gray_pointer(bit read_side, int branch, int address, longint clock_edge);
    int last;
    int found;
    int changed;
    bit resync;
    last = pointer_seen[read_side][branch];
    found = address;
    if (last >= 0) begin
      found = (last & 9'h100) | address;
      if (((found - last) & 9'h1FF) >= 256) found ^= 9'h100;
    end
    resync = last < 0 || (read_side && pointer_resync[branch]);
    if (read_side && pointer_resync[branch] && rst_b_n[branch]) pointer_resync[branch] = 0;
    if (!resync) begin
      changed = $countones(gray_of(found) ^ gray_of(last));
      gray_checks++;
      if (changed > 1)
        fail($sformatf("%s pointer of EB %0d moved from %0d to %0d between accesses, before edge %0d: %0d Gray bits at once",
                       read_side ? "read" : "write", branch, last, found, clock_edge, changed));
    end
    pointer_seen[read_side][branch] = (found + 1) & 9'h1FF;
  endfunction

  function automatic void buffer_write(int branch, bench_probe_pkg::access_t access);
    buffer_entry_t entry;
    int            skipped;
    int            found;
    found = -1;
    foreach (offered[branch][n])
      if (offered[branch][n].word == access.data) begin
        found = n;
        break;
      end
    if (found < 0) begin
      fail($sformatf("EB %0d written with 0x%08x at 0x%02x, which was never offered as accepted", branch, access.data, access.address));
      return;
    end
    skipped = found;
    for (int n = 0; n < found; n++) dropped_offers[branch].push_back(offered[branch].pop_front().edge_ps);
    if (skipped > 0) begin
      expected_overflow[branch] += skipped;
      last_drop_edge[branch] = edge_of_time(access.time_ps);
    end
    if (access.time_ps < offered[branch][0].edge_ps || access.time_ps > offered[branch][0].edge_ps + 3 * bclk_period_ps[branch])
      fail($sformatf("EB %0d entry offered at %0d ps written at %0d ps", branch, offered[branch][0].edge_ps, access.time_ps));
    if (write_delay_ps[branch] < 0) write_delay_ps[branch] = access.time_ps - offered[branch][0].edge_ps;
    if (last_write_address[branch] < 0 ? access.address != 0 : access.address != ((last_write_address[branch] + 1) % 256))
      fail($sformatf("EB %0d written at 0x%02x after 0x%02x", branch, access.address, last_write_address[branch]));
    last_write_address[branch] = access.address;
    gray_pointer(0, branch, access.address, edge_of_time(access.time_ps));
    entry.symbol = offered[branch][0].symbol;
    entry.frame = entry.symbol / FRAME;
    entry.sof = access.data[23];
    entry.serial = access.data[27:24];
    entry.word = access.data;
    entry.write_ps = access.time_ps;
    entry.fetch_edge = -1;
    entry.committed = 0;
    entry.address = access.address;
    void'(offered[branch].pop_front());
    entries[branch].push_back(entry);
    address_entry[branch][access.address] = entries[branch].size() - 1;
  endfunction

  // offered symbols that were never written were dropped
  function automatic void age_offers();
    for (int b = 0; b < 4; b++)
      while (offered[b].size() > 0 && offered[b][0].edge_ps + 5 * bclk_period_ps[b] < now_ps()) begin
        expected_overflow[b]++;
        last_drop_edge[b] = core_edge;
        dropped_offers[b].push_back(offered[b].pop_front().edge_ps);
      end
  endfunction

  function automatic void buffer_read(int branch, bench_probe_pkg::access_t access);
    int     index;
    longint clock_edge;
    fetch_t fetch;
    clock_edge = edge_of_time(access.time_ps);
    if (!on_core_edge(access.time_ps)) fail($sformatf("EB %0d read off the core clock", branch));
    index = address_entry[branch][access.address];
    if (index < 0) begin
      fail($sformatf("EB %0d read at 0x%02x, never written", branch, access.address));
      return;
    end
    if (entries[branch][index].word != access.data)
      fail($sformatf("EB %0d read 0x%08x at 0x%02x, bench holds 0x%08x", branch, access.data, access.address, entries[branch][index].word));
    if (entries[branch][index].fetch_edge >= 0)
      fail($sformatf("EB %0d entry at 0x%02x read twice (underflow)", branch, access.address));
    if (access.time_ps < entries[branch][index].write_ps + 2 * core_period_ps)
      fail($sformatf("EB %0d entry at 0x%02x read %0d ps after its write", branch, access.address, access.time_ps - entries[branch][index].write_ps));
    if (index != last_fetched[branch] + 1) begin
      // the reader skips to the write pointer while its branch reset is seen
      if (!(index > last_fetched[branch] && branch_reset_edge[branch] >= 0 &&
            (last_fetched[branch] < 0 || branch_reset_edge[branch] + 8 > entries[branch][last_fetched[branch]].fetch_edge)))
        fail($sformatf("EB %0d read entry %0d after entry %0d", branch, index, last_fetched[branch]));
    end

    // a marker head that was replaced without being committed
    if (last_fetched[branch] >= 0 && entries[branch][last_fetched[branch]].sof) begin
      released_marker_t marker;
      marker.branch = branch;
      marker.entry = last_fetched[branch];
      marker.next_edge = clock_edge;
      released_markers.push_back(marker);
    end

    gray_pointer(1, branch, access.address, clock_edge);
    entries[branch][index].fetch_edge = clock_edge;
    last_fetched[branch] = index;
    fetch.clock_edge = clock_edge;
    fetch.entry = index;
    fetches[branch].push_back(fetch);
    if (fetches[branch].size() > 64) void'(fetches[branch].pop_front());
  endfunction

  // unfetched entries written by this time, from this entry on
  function automatic int waiting_entries(int branch, int from_entry, longint by_ps, longint by_edge);
    int count;
    count = 0;
    for (int n = from_entry; n < entries[branch].size(); n++) begin
      if (entries[branch][n].write_ps > by_ps) break;
      if (entries[branch][n].fetch_edge < 0 || entries[branch][n].fetch_edge > by_edge) count++;
    end
    return count;
  endfunction

  function automatic void check_released_markers();
    while (released_markers.size() > 0 && released_markers[0].next_edge + 48 < core_edge) begin
      released_marker_t marker;
      int               occupancy;
      marker = released_markers.pop_front();
      if (entries[marker.branch][marker.entry].committed) continue;
      if (branch_reset_edge[marker.branch] >= entries[marker.branch][marker.entry].fetch_edge) continue;
      if (!enabled_throughout(marker.branch, entries[marker.branch][marker.entry].fetch_edge, marker.next_edge)) continue;
      expected_timeout++;
      timeout_edges.push_back(marker.next_edge);
      occupancy = waiting_entries(marker.branch, marker.entry + 1, time_of_edge(marker.next_edge - 1), marker.next_edge - 1);
      if (expected_timeout <= 16)
        note($sformatf("branch %0d released the marker of symbol %0d at edge %0d with %0d entries written behind it",
                       marker.branch, entries[marker.branch][marker.entry].symbol, marker.next_edge - 1, occupancy));
      if (occupancy < 201)
        fail($sformatf("branch %0d released its marker with %0d entries waiting (time-out is above 200)", marker.branch, occupancy));
    end
  endfunction

  // BANK TRAFFIC

  typedef struct {
    bit        written [8];
    int        write_address [8];
    bit [31:0] write_data [8];
    longint    write_edge [8];
    bit        read [8];
    int        read_address [8];
  } bank_observed_t;

  bank_observed_t bank_seen [16][int];
  longint         port_a_edge [16];
  int             port_a_address [16];
  longint         port_b_edge [16];
  int             port_b_address [16];
  bench_probe_pkg::access_t early_bank [$];
  int             coef_w = 0;

  function automatic void bank_conflict(int memory, bit port_b, longint clock_edge, int address);
    if (port_b) begin
      port_b_edge[memory] = clock_edge;
      port_b_address[memory] = address;
    end else begin
      port_a_edge[memory] = clock_edge;
      port_a_address[memory] = address;
    end
    if (port_a_edge[memory] == port_b_edge[memory] && port_a_address[memory] == port_b_address[memory])
      fail($sformatf("bank memory %0d: both ports name 0x%02x at edge %0d", memory, address, clock_edge));
  endfunction

  function automatic void bank_access(bench_probe_pkg::access_t access);
    longint clock_edge;
    clock_edge = edge_of_time(access.time_ps);
    if (!on_core_edge(access.time_ps)) fail($sformatf("bank memory %0d accessed off the core clock", access.memory));
    bank_conflict(access.memory, access.port_b, clock_edge, access.address);
    if (access.port_b && access.write) fail("bank written through port B");
    if (!access.port_b && !access.write) fail("bank read through port A");

    // the first read is tap 0 of copy 0 in slot 2
    if (slot_origin < 0) begin
      if (!access.port_b) begin
        early_bank.push_back(access);
        if (coef_w == 0 && access.address == 0) begin
          for (int width = 12; width <= 16; width++)
            if (access.data == (32'h1 << (width - 2))) coef_w = width;
          if (coef_w == 0) fail($sformatf("initial tap 0 is 0x%08x, not a power of two of a 12 to 16 bit width", access.data));
          else note($sformatf("coefficient width %0d from the initial tap", coef_w));
        end
        return;
      end
      if (access.address != 0) fail($sformatf("first bank read at 0x%02x, not copy 0 tap 0", access.address));
      slot_origin = clock_edge - 16;
      note($sformatf("slot grid: slot 0 starts at core edge %0d, %0d edges after the core reset ended", slot_origin, slot_origin - core_reset_edge));
      foreach (early_bank[n]) bank_place(early_bank[n]);
      early_bank.delete();
    end
    bank_place(access);
  endfunction

  // file an access under its slot and tap
  function automatic void bank_place(bench_probe_pkg::access_t access);
    longint clock_edge;
    int     k;
    int     slot;
    longint offset;
    clock_edge = edge_of_time(access.time_ps);
    k = access.address & 7;
    offset = clock_edge - slot_origin;
    if (!access.port_b) begin
      // tap k of slot t is written at cycle k+3, in the initialization slots too
      if (offset < 3 || (offset - 3 - k) % 8 != 0) begin
        fail($sformatf("bank write of tap %0d at slot cycle %0d", k, offset % 8));
        return;
      end
      slot = int'((offset - 3 - k) / 8);
    end else begin
      if ((offset - k) % 8 != 0 || offset < 16) begin
        fail($sformatf("bank read at 0x%02x at edge offset %0d", access.address, offset));
        return;
      end
      slot = int'((offset - k) / 8);
    end
    if (!bank_seen[access.memory].exists(slot)) begin
      bank_observed_t empty;
      for (int n = 0; n < 8; n++) begin
        empty.written[n] = 0;
        empty.read[n] = 0;
      end
      bank_seen[access.memory][slot] = empty;
    end
    if (access.port_b) begin
      if (bank_seen[access.memory][slot].read[k]) fail($sformatf("two reads of tap %0d in slot %0d", k, slot));
      bank_seen[access.memory][slot].read[k] = 1;
      bank_seen[access.memory][slot].read_address[k] = access.address;
    end else begin
      if (bank_seen[access.memory][slot].written[k]) fail($sformatf("two writes of tap %0d in slot %0d", k, slot));
      bank_seen[access.memory][slot].written[k] = 1;
      bank_seen[access.memory][slot].write_address[k] = access.address;
      bank_seen[access.memory][slot].write_data[k] = access.data;
      bank_seen[access.memory][slot].write_edge[k] = clock_edge;
    end
  endfunction

  function automatic void drain_probe();
    bench_probe_pkg::access_t keep [$];
    while (bench_probe_pkg::accesses.size() > 0) held_accesses.push_back(bench_probe_pkg::accesses.pop_front());
    foreach (held_accesses[n]) begin
      bench_probe_pkg::access_t access;
      access = held_accesses[n];
      if (trace) $display("TRACE access memory %0d port %s %s 0x%02x 0x%08x at %0d ps (core edge %0d, bclk %0d %0d %0d %0d)",
                          access.memory, access.port_b ? "B" : "A", access.write ? "write" : "read", access.address, access.data,
                          access.time_ps, core_edge, bclk_edge_ps[0], bclk_edge_ps[1], bclk_edge_ps[2], bclk_edge_ps[3]);
      classify(access);
      if (memory_kind[access.memory] == KIND_UNKNOWN) begin
        keep.push_back(access);
        continue;
      end
      if (memory_kind[access.memory] == KIND_BANK) bank_access(access);
      else if (!access.port_b && access.write) buffer_write(memory_kind[access.memory], access);
      else if (access.port_b && !access.write) buffer_read(memory_kind[access.memory], access);
      else fail($sformatf("EB %0d accessed with the wrong port", memory_kind[access.memory]));
    end
    held_accesses = keep;
  endfunction

  // OUTPUTS AND SETS

  typedef struct {
    longint   clock_edge;
    int       out_i;
    int       out_q;
    int       decision;
    int       tag;
    bit       sof;
    int       entry [4];               // -1 for a branch outside the set's sum
    int       symbol [4];
    int       first;                   // symbol of the set, from its members
    bit [3:0] members;
    bit [3:0] joined;
    bit [3:0] zero_taps;
    bit       held;
  } output_t;

  output_t   outputs_by_slot [int];
  output_t   output_log [$];
  set_t      sets_waiting [$];
  longint    last_valid_edge = -1;
  bit [32:0] held_value;
  singida_dc_model model;
  sum_model  sum_state = new();
  int        committed [4];            // entry of each branch when it was last committed
  longint    last_commit_edge = -1;
  longint    last_decision_edge = -1;  // the last decision edge given to the sum model
  int        realignments [$];         // frames at which the stream realigned

  typedef struct {
    int     slot;
    int     branch;
    int     symbol;
    int     sets_out;                  // sets issued while the branch was out of the sum
  } join_t;

  join_t     joins [$];
  join_t     joins_by_slot [int];
  int        sets_without [4];
  int        gave_up [$];              // branches given up on at a join, in order
  longint    gave_up_edges [$];

  // figure inputs
  longint    interval_sum;
  int        interval_count;
  int        latency_min = 1 << 30;
  int        latency_max = -1;
  int        latency_count;
  int        latency_off;
  int        write_delay_max = -1;
  int        write_delay_count;
  longint    last_output_edge = -1;
  int        previous_head [4];
  bit [3:0]  previous_members;

  typedef struct {
    longint   out_edge;
    int       entry [4];
    bit [3:0] members;
  } latency_probe_t;

  latency_probe_t latency_waiting [$];
  int             latency_by_edge [longint];   // measured latency by output edge

  function automatic bit [32:0] output_bits();
    return {out_i, out_q, out_decision, out_tag, out_sof, out_valid};
  endfunction

  // the branch's enable bit was set at every edge of this span
  function automatic bit enabled_throughout(int branch, longint from_edge, longint to_edge);
    bit [3:0] enables;
    enables = enabled_at(from_edge);
    if (!enables[branch]) return 0;
    foreach (register_history[REG_CONTROL / 4][n]) begin
      int value;
      value = register_history[REG_CONTROL / 4][n].value;
      if (register_history[REG_CONTROL / 4][n].clock_edge >= from_edge && register_history[REG_CONTROL / 4][n].clock_edge < to_edge &&
          !value[4 + branch]) return 0;
    end
    return 1;
  endfunction

  // The core sees a branch reset two edges after the port falls, until about
  // three edges after it rises.
  function automatic bit reset_in(int branch, longint from_edge, longint to_edge);
    if (branch_reset_edge[branch] < 0 || branch_reset_edge[branch] + 2 > to_edge) return 0;
    if (branch_release_edge[branch] < branch_reset_edge[branch]) return 1;
    return branch_release_edge[branch] + 3 >= from_edge;
  endfunction

  // Entries written to the branch's buffer since it last popped a marker, as
  // the deskew sees them in slot cycle 6: the pops since the marker and the
  // occupancy. 200 when no marker was popped since a branch reset. A write
  // reaches the occupancy at the third core edge after it, so a write on the
  // edge itself is left out and the count errs toward a pass-over.
  function automatic int written_since_marker(int branch, longint commit_edge);
    longint cycle6;
    longint fetch_edge;
    int     last;
    int     marker;
    bit     last_popped;
    int     count;
    cycle6 = commit_edge - 2;
    last = head_before(branch, cycle6 + 1, fetch_edge);
    if (last < 0) return 200;

    // the last entry fetched is popped three edges later, but for a held marker
    last_popped = fetch_edge + 3 <= cycle6 && !(entries[branch][last].sof && enabled_throughout(branch, fetch_edge, cycle6));
    marker = -1;
    for (int n = last_popped ? last : last - 1; n >= 0 && last - n <= 256; n--)
      if (entries[branch][n].sof) begin
        marker = n;
        break;
      end
    if (marker < 0 || branch_reset_edge[branch] >= entries[branch][marker].fetch_edge) return 200;

    count = last - marker - (last_popped ? 0 : 1);
    for (int n = last + 1; n < entries[branch].size() && entries[branch][n].write_ps < time_of_edge(cycle6 - 2); n++) count++;
    return count;
  endfunction

  // last entry that the reader of this branch fetched before the edge, or -1
  function automatic int head_before(int branch, longint clock_edge, output longint fetch_edge);
    int entry;
    entry = -1;
    fetch_edge = -1;
    foreach (fetches[branch][n])
      if (fetches[branch][n].clock_edge < clock_edge) begin
        entry = fetches[branch][n].entry;
        fetch_edge = fetches[branch][n].clock_edge;
      end
    return entry;
  endfunction

  // A head at the decision edge as the reader holds it: an entry fetched at F
  // is the valid head from F+2 until it is popped. A branch reset empties the
  // head, and so does a disabled state out of the sum, in which every head is
  // popped. A branch of the sum is popped by commits alone.
  function automatic head_t head_at(int branch, longint commit_edge, bit member, output int entry);
    head_t  head;
    longint fetch_edge;
    entry = head_before(branch, commit_edge, fetch_edge);
    head.valid = 0;
    head.sof = 0;
    head.serial = 0;
    head.follows = 0;
    if (entry < 0) return head;
    head.sof = entries[branch][entry].sof;
    head.serial = entries[branch][entry].serial;
    head.follows = committed[branch] >= 0 && entry == committed[branch] + 1;
    head.valid = fetch_edge <= commit_edge - 3 && (member || enabled_throughout(branch, fetch_edge, commit_edge)) &&
                 !(branch_reset_edge[branch] >= fetch_edge - 2 && branch_reset_edge[branch] <= commit_edge - 3);
    return head;
  endfunction

  // Branch resets seen by the core in the slot before a decision edge, from
  // two edges after the port falls to one edge after it rises, split by the
  // copy of the enable in each cycle: the register as it stood an edge earlier.
  function automatic void sum_resets(longint decision_edge);
    bit [3:0] seen_enabled;
    bit [3:0] seen_disabled;
    seen_enabled = 0;
    seen_disabled = 0;
    for (int b = 0; b < 4; b++) begin
      longint first;
      longint last;
      if (branch_reset_edge[b] < 0) continue;
      first = branch_reset_edge[b] + 2;
      last = branch_release_edge[b] >= branch_reset_edge[b] ? branch_release_edge[b] + 1 : decision_edge - 1;
      for (longint cycle = decision_edge - 8; cycle < decision_edge; cycle++) begin
        bit [3:0] copy;
        if (cycle < first || cycle > last) continue;
        copy = enabled_at(cycle);
        if (copy[b]) seen_enabled[b] = 1;
        else seen_disabled[b] = 1;
      end
    end
    sum_state.resets(seen_enabled, seen_disabled);
  endfunction

  // Set membership from the sum model, and the checks of the commit rules
  function automatic bit commit_rules(ref output_t observed, input longint commit_edge);
    head_t    heads [4];
    int       entry [4];
    bit [3:0] enabled;
    bit [3:0] previous_sum;
    bit [3:0] in_reset;
    int       since_marker [4];
    bit       was_aligned;
    bit       over_limit;
    commit_t  result;

    // decision edges since the last commit, none of which committed
    if (last_decision_edge >= 0)
      for (longint decision = last_decision_edge + 8; decision < commit_edge; decision += 8) begin
        sum_resets(decision);
        sum_state.decision(enabled_at(decision), int'((decision - slot_origin) / 8));
      end
    last_decision_edge = commit_edge;
    sum_resets(commit_edge);

    enabled = enabled_at(commit_edge);
    previous_sum = sum_state.in_sum & enabled;
    was_aligned = sum_state.aligned;
    for (int b = 0; b < 4; b++) begin
      heads[b] = head_at(b, commit_edge, was_aligned && sum_state.in_sum[b], entry[b]);
      in_reset[b] = reset_in(b, commit_edge - 1, commit_edge - 1);
      since_marker[b] = written_since_marker(b, commit_edge);
    end

    // a member past the hold limit, as far as the bench can tell
    over_limit = 0;
    for (int b = 0; b < 4; b++)
      if (previous_sum[b] && entry[b] >= 0 &&
          waiting_entries(b, entry[b] + 1, time_of_edge(commit_edge - 1), commit_edge - 1) >= 201) over_limit = 1;

    result = sum_state.commit(heads, enabled, in_reset, since_marker, over_limit, int'((commit_edge - slot_origin) / 8));
    foreach (result.errors[n]) fail($sformatf("commit at edge %0d: %s", commit_edge, result.errors[n]));
    for (int b = 0; b < 4; b++)
      if (result.passed[b]) note($sformatf("joiner %0d passed over at the marker set of edge %0d, %0d entries written since its last marker", b,
                                           commit_edge, since_marker[b]));
    observed.members = result.members;
    observed.joined = result.joined;
    observed.zero_taps = result.zero_taps;
    observed.held = result.held;
    observed.first = -1;
    for (int b = 0; b < 4; b++) begin
      observed.entry[b] = -1;
      observed.symbol[b] = -1;
      if (!result.members[b]) continue;
      if (entry[b] < 0) begin
        fail($sformatf("output with no entry fetched on branch %0d of its sum by its commit edge", b));
        return 0;
      end
      observed.entry[b] = entry[b];
      observed.symbol[b] = entries[b][entry[b]].symbol;
      if (observed.first < 0) observed.first = observed.symbol[b];
    end
    if (observed.first < 0) return 0;

    // A symbol lost upstream shows only at the next marker, so symbols are
    // compared where a branch enters the sum.
    for (int b = 0; b < 4; b++)
      if ((result.realigned || result.joined[b]) && result.members[b] && observed.symbol[b] != observed.first)
        fail($sformatf("set at edge %0d %s symbol %0d with symbol %0d of branch %0d", commit_edge, result.realigned ? "realigns" : "joins",
                       observed.first, observed.symbol[b], b));

    if (result.realigned) begin
      realignments.push_back(observed.first / FRAME);

      // cause of the break, when the sum neither emptied nor met a reset or an overflow
      if (was_aligned && !result.emptied && core_reset_edge <= last_commit_edge) begin
        bit disrupted;
        bit mixed;
        bit gap;
        bit first_sof;
        bit first_seen;
        disrupted = 0;
        for (int b = 0; b < 4; b++)
          if (previous_sum[b] && (branch_reset_edge[b] + 8 > last_commit_edge || last_drop_edge[b] + 8 > last_commit_edge)) disrupted = 1;
        if (!disrupted) begin
          mixed = 0;
          gap = 0;
          first_seen = 0;
          first_sof = 0;
          for (int b = 0; b < 4; b++) begin
            if (!previous_sum[b] || committed[b] < 0 || committed[b] + 1 >= entries[b].size()) continue;
            if (!first_seen) first_sof = entries[b][committed[b] + 1].sof;
            first_seen = 1;
            if (entries[b][committed[b] + 1].sof != first_sof) mixed = 1;
            if (entries[b][committed[b] + 1].serial != (entries[b][committed[b]].serial + 1) % 16) gap = 1;
          end
          if (mixed) expected_mismatch++;
          if (gap) expected_seqgap++;
          if (!mixed && !gap) fail($sformatf("alignment dropped before frame %0d without a cause", observed.first / FRAME));
        end
      end
    end

    // joiners given up on: one time-out each, and the enable bit cleared
    for (int b = 0; b < 4; b++)
      if (result.timed_out[b]) begin
        expected_timeout++;
        timeout_edges.push_back(commit_edge);
        gave_up.push_back(b);
        gave_up_edges.push_back(commit_edge);
        control_cleared(b, commit_edge);
      end

    for (int b = 0; b < 4; b++)
      if (result.members[b]) begin
        committed[b] = entry[b];
        entries[b][entry[b]].committed = 1;
      end
    last_commit_edge = commit_edge;
    return 1;
  endfunction

  function automatic void take_output();
    output_t observed;
    longint  issue_edge;
    longint  commit_edge;
    int      slot;
    set_t    set;

    observed.clock_edge = core_edge;
    if (trace) $display("TRACE out_valid at core edge %0d: i %0d q %0d decision 0x%02x tag %0d sof %0d", core_edge,
                        int'(signed'(out_i)), int'(signed'(out_q)), out_decision, out_tag, out_sof);
    observed.out_i = int'(signed'(out_i));
    observed.out_q = int'(signed'(out_q));
    observed.decision = out_decision;
    observed.tag = out_tag;
    observed.sof = out_sof;
    observed.members = 0;
    observed.joined = 0;
    observed.zero_taps = 0;
    observed.held = 0;
    observed.first = -1;
    if (last_valid_edge >= 0 && core_edge - last_valid_edge < 8)
      fail($sformatf("out_valid %0d cycles after the previous one", core_edge - last_valid_edge));
    last_valid_edge = core_edge;
    for (int b = 0; b < 4; b++) begin
      observed.entry[b] = -1;
      observed.symbol[b] = -1;
    end
    if (slot_origin < 0) begin
      output_log.push_back(observed);
      fail("output before the banks were read");
      return;
    end
    issue_edge = core_edge - 20;
    commit_edge = core_edge - 28;
    if ((issue_edge - slot_origin) % 8 != 0) begin
      fail($sformatf("output at slot cycle %0d, 20 cycles after a slot start expected", (core_edge - slot_origin) % 8));
      output_log.push_back(observed);
      return;
    end
    slot = int'((issue_edge - slot_origin) / 8);

    // the heads at the commit clock_edge, and the set's sum
    if (!commit_rules(observed, commit_edge)) begin
      output_log.push_back(observed);
      return;
    end
    output_log.push_back(observed);
    outputs_by_slot[slot] = observed;
    output_tag_by_slot[slot] = observed.tag;
    members_by_slot[slot] = observed.members;
    previous_tag_by_slot[slot] = last_output_tag;
    last_output_tag = observed.tag;
    if (!first_issue_slot.exists(observed.tag)) first_issue_slot[observed.tag] = slot;

    // joins, and lanes with zero taps for the check of their slots
    for (int b = 0; b < 4; b++) begin
      join_t record;
      record.slot = slot;
      record.branch = b;
      record.symbol = observed.first;
      record.sets_out = sets_without[b];
      if (observed.joined[b]) begin
        joins.push_back(record);
        note($sformatf("branch %0d joins at symbol %0d in slot %0d after %0d sets out of the sum", b, observed.first, slot, sets_without[b]));
      end
      if (observed.zero_taps[b]) begin
        joins_by_slot[slot * 4 + b] = record;
        if (!observed.joined[b]) note($sformatf("branch %0d enters the sum stale at symbol %0d in slot %0d", b, observed.first, slot));
      end
      if (observed.members[b]) sets_without[b] = 0;
      else sets_without[b]++;
    end

    set.slot = slot;
    set.members = observed.members;
    set.zero_taps = observed.zero_taps;
    for (int b = 0; b < 4; b++) begin
      bit [31:0] word;
      word = observed.entry[b] >= 0 ? entries[b][observed.entry[b]].word : 32'h0;
      set.lane[b].i = int'(signed'(word[9:0]));
      set.lane[b].q = int'(signed'(word[19:10]));
      set.lane[b].tag = word[22:20];
      set.lane[b].sof = word[23];
      set.lane[b].serial = word[27:24];
    end
    sets_waiting.push_back(set);

    // Throughput while every buffer of the sum holds data at the previous
    // commit. A marker set held for joiners waits by design, and is left out.
    if (last_output_edge >= 0 && !observed.held) begin
      bit full;
      full = previous_members != 0;
      for (int b = 0; b < 4; b++)
        if (previous_members[b] && (previous_head[b] < 0 ||
            waiting_entries(b, previous_head[b] + 1, time_of_edge(last_output_edge - 28) - 4 * core_period_ps, last_output_edge - 28) == 0)) full = 0;
      if (full) begin
        interval_sum += core_edge - last_output_edge;
        interval_count++;
      end
    end
    last_output_edge = core_edge;
    previous_head = observed.entry;
    previous_members = observed.members;

    begin
      latency_probe_t probe;
      probe.out_edge = core_edge;
      probe.entry = observed.entry;
      probe.members = observed.members;
      latency_waiting.push_back(probe);
    end
  endfunction

  // The commit edge is the edge of the readers' fetches of their next
  // entries, where one buffer at least held its next entry well before that
  // edge. Without the second condition, three readers with equal skews fetch
  // entries that arrive together after the commit edge often enough to pass
  // for a commit.
  function automatic void measure_latency();
    while (latency_waiting.size() > 0) begin
      longint next_edge [4];
      bit     known;
      bit     equal;
      bit     buffered;
      longint common;
      known = 1;
      buffered = 0;
      for (int b = 0; b < 4; b++) begin
        int next_entry;
        if (!latency_waiting[0].members[b]) continue;
        next_entry = latency_waiting[0].entry[b] + 1;
        if (next_entry < entries[b].size() && entries[b][next_entry].fetch_edge >= 0) begin
          next_edge[b] = entries[b][next_entry].fetch_edge;
          if (entries[b][next_entry].write_ps <= time_of_edge(next_edge[b] - 5)) buffered = 1;
        end else known = 0;
      end
      if (!known && latency_waiting[0].out_edge + 64 > core_edge) break;
      equal = known && buffered;
      common = -1;
      for (int b = 0; b < 4; b++) begin
        if (!latency_waiting[0].members[b] || !known) continue;
        if (common < 0) common = next_edge[b];
        else if (next_edge[b] != common) equal = 0;
      end
      if (equal && common >= 0) begin
        int latency;
        latency = int'(latency_waiting[0].out_edge - (common + 8));
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        latency_count++;
        if (latency != 20) latency_off++;
        if (latency != 20 && trace) $display("TRACE latency %0d at out edge %0d members 0x%0x entries %0d %0d %0d %0d next %0d",
                                             latency, latency_waiting[0].out_edge, latency_waiting[0].members, latency_waiting[0].entry[0],
                                             latency_waiting[0].entry[1], latency_waiting[0].entry[2], latency_waiting[0].entry[3], common);
        latency_by_edge[latency_waiting[0].out_edge] = latency;
      end
      void'(latency_waiting.pop_front());
    end
  endfunction

  // COMPARISON WITH THE MODEL

  typedef struct {
    int old_profile;
    int new_profile;
    bit restored;
    int shift;
  } switch_event_t;

  switch_event_t switch_events [$];

  longint outputs_by_slot_edge [int];
  int     switch_slots [$];
  int     switch_seen;
  int     restore_seen;
  int     rescale_seen;
  int     compared_outputs;
  int     compared_slots;

  function automatic void compare_result(result_t expected);
    output_t observed;
    if (!outputs_by_slot.exists(expected.slot)) begin
      fail($sformatf("model output for slot %0d has no observed output", expected.slot));
      return;
    end
    observed = outputs_by_slot[expected.slot];
    compared_outputs++;
    if (observed.out_i != expected.out_i || observed.out_q != expected.out_q || observed.decision != expected.decision ||
        observed.tag != expected.tag || observed.sof != expected.sof)
      fail($sformatf("slot %0d output i %0d q %0d decision 0x%02x tag %0d sof %0d, model i %0d q %0d decision 0x%02x tag %0d sof %0d",
                     expected.slot, observed.out_i, observed.out_q, observed.decision, observed.tag, observed.sof,
                     expected.out_i, expected.out_q, expected.decision, expected.tag, expected.sof));
    if (expected.switch_set) begin
      int     last;
      longint latest_ps;
      int     bin;
      switch_seen++;
      switch_slots.push_back(expected.slot);
      begin
        switch_event_t event_seen;
        event_seen.old_profile = expected.old_profile;
        event_seen.new_profile = expected.tag;
        event_seen.restored = expected.restored;
        event_seen.shift = expected.shift;
        switch_events.push_back(event_seen);
      end
      if (expected.restored) restore_seen++;
      else rescale_seen++;
      note($sformatf("switch %0d -> %0d at slot %0d, %s, shift %0d; lane 0 tap 0 saved for profile %0d as i %0d q %0d", expected.old_profile,
                     expected.tag, expected.slot, expected.restored ? "restored" : "rescaled", expected.shift, expected.old_profile,
                     field16(model.bank[0][8'h10 + 8 * expected.old_profile][15:0]), field16(model.bank[0][8'h10 + 8 * expected.old_profile][31:16])));
      latest_ps = -1;
      for (int b = 0; b < 4; b++)
        if (entries[b][observed.entry[b]].write_ps > latest_ps) latest_ps = entries[b][observed.entry[b]].write_ps;
      bin = int'(((latest_ps - time_of_edge(slot_origin)) % (8 * core_period_ps)) / core_period_ps);
      phase_covered[bin] = 1;
    end
    outputs_by_slot.delete(expected.slot);
  endfunction

  // SWITCHES SEEN IN THE BANK TRAFFIC
  // Checked from the observed writes: a save is followed by a switch set, a
  // new tag is preceded by a save, and the switch slot writes the restored
  // snapshot or the saved one shifted by the latched difference of tap shifts.
  // The choice comes from valid bits kept from the saves seen, the members of
  // each switch set and the stale lanes of the sum model.

  typedef struct {
    int        slot;
    int        old_profile;
    int        new_profile;
    bit        restored;
    int        shift;
    bit [31:0] tap0 [16];
    int        read_from [16];     // profile of the snapshot each bank reads
    bit [31:0] taps [16][8];       // words each bank writes, the taps it read
  } switch_seen_t;

  int           output_tag_by_slot [int];
  int           previous_tag_by_slot [int];
  int           last_output_tag = 0;       // the profile is 0 after rst_n
  int           first_issue_slot [int];
  int           save_by_slot [int];
  bit [31:0]    saved_snapshot [16][8][8];
  bit [3:0]     snapshot_seen_valid [8];     // by profile, a bit per lane
  int           stale_seen;                  // stale lanes of the sum model taken into those bits
  int           stale_seen_slot;             // decision edge of the last of them
  int           fresh_seen_slot;             // save slot whose end set fresh_seen_bits
  int           fresh_seen_profile;
  bit [3:0]     fresh_seen_bits;
  bit           restore_latched [int];       // by switch slot
  bit [3:0]     members_by_slot [int];
  switch_seen_t switches_seen [$];

  // lanes of the set in this slot that enter the sum stale
  function automatic bit [3:0] entering_stale(int slot);
    bit [3:0] lanes;
    lanes = 0;
    for (int b = 0; b < 4; b++) if (joins_by_slot.exists(slot * 4 + b)) lanes[b] = 1;
    return lanes;
  endfunction

  // every lane of an aligning set is stale, so they read the initialization taps
  function automatic bit initial_taps_in(int slot);
    bit [3:0] lanes;
    lanes = entering_stale(slot);
    return lanes != 0 && members_by_slot.exists(slot) && lanes == members_by_slot[slot];
  endfunction

  function automatic bit [31:0] stale_entry_word(int slot, int k);
    return (k == 0 && initial_taps_in(slot)) ? 32'(1 << (coef_w - 2)) : 32'h0;
  endfunction

  // All 32 bits clear one edge after a lane becomes stale at a decision
  // edge, here those up to the one that starts this slot.
  function automatic void take_stale_seen(int slot);
    while (stale_seen < sum_state.stale_log.size() && sum_state.stale_log[stale_seen].slot <= slot) begin
      for (int p = 0; p < 8; p++) snapshot_seen_valid[p] = 0;
      stale_seen_slot = sum_state.stale_log[stale_seen].slot;
      stale_seen++;
    end
  endfunction

  // Updates are dropped from each switch slot to two slots after it, here
  // from the saves seen, one slot ahead of their switch slots.
  function automatic bit dropped_seen(int slot);
    for (int saved = slot - 3; saved <= slot - 1; saved++) if (save_by_slot.exists(saved)) return 1;
    return 0;
  endfunction

  // The save at the end of this slot sets bits only when no lane has become
  // stale since the last slot that ended a window of dropped updates.
  function automatic bit settled_seen(int slot);
    int window_end;
    window_end = -1;
    foreach (save_by_slot[saved])
      if (saved + 3 < slot && !dropped_seen(saved + 4)) window_end = saved + 3;
    return stale_seen_slot <= window_end;
  endfunction

  function automatic bit [31:0] rescale_word(bit [31:0] word, int shift);
    bit [31:0] result;
    for (int half = 0; half < 2; half++) begin
      longint value;
      longint high;
      value = longint'(signed'(word[16 * half +: 16]));
      high = (longint'(1) <<< (coef_w - 1)) - 1;
      if (shift >= 0) value = value >>> shift;
      else begin
        value = value <<< (-shift);
        if (value > high) value = high;
        if (value < -high - 1) value = -high - 1;
      end
      result[16 * half +: 16] = 16'(value);
    end
    return result;
  endfunction

  // lane of a bank memory, once the model has told it, or -1
  function automatic int lane_of(int memory);
    int lane;
    lane = -1;
    for (int n = 0; n < 4; n++)
      if (bank_lanes[memory][n]) begin
        if (lane >= 0) return -1;
        lane = n;
      end
    return lane;
  endfunction

  // Lanes that only ever saw zero samples have the same bank traffic, so a
  // memory may still stand for several lanes. 1: each of them reads zero
  // taps in the slot, 0: none does, -1: some do.
  function automatic int joins_in(int slot, int memory);
    int zeroed;
    int others;
    zeroed = 0;
    others = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!bank_lanes[memory][lane]) continue;
      if (joins_by_slot.exists(slot * 4 + lane)) zeroed++;
      else others++;
    end
    if (zeroed == 0) return 0;
    return others == 0 ? 1 : -1;
  endfunction

  function automatic void check_switch_traffic(int slot, int memory, bank_observed_t seen, bit first);
    int saved;
    int read_profile;
    saved = -1;
    if (seen.written[0] && seen.write_address[0] >= 8'h10) saved = (seen.write_address[0] - 8'h10) / 8;
    if (saved >= 0) begin
      for (int k = 0; k < 8; k++) begin
        if (!seen.written[k] || seen.write_address[k] != 8'h10 + 8 * saved + k)
          fail($sformatf("bank %0d slot %0d: save of profile %0d writes tap %0d at 0x%02x", memory, slot, saved, k, seen.write_address[k]));
        saved_snapshot[memory][saved][k] = seen.write_data[k];
      end
    end
    if (first && saved >= 0) begin
      bit [3:0] kept;
      save_by_slot[slot] = saved;
      if (!output_tag_by_slot.exists(slot + 1))
        fail($sformatf("profile %0d saved in slot %0d, and slot %0d issues no set", saved, slot, slot + 1));
      else if (output_tag_by_slot[slot + 1] == saved)
        fail($sformatf("profile %0d saved in slot %0d, and slot %0d issues a set of the same profile", saved, slot, slot + 1));

      // The latch at the commit that starts this slot, without the bits
      // that a save set at that edge, then the save at its end.
      kept = members_by_slot.exists(slot + 1) ? members_by_slot[slot + 1] & ~entering_stale(slot + 1) : 4'b0;
      take_stale_seen(slot - 1);
      if (output_tag_by_slot.exists(slot + 1)) begin
        bit [3:0] latched;
        latched = snapshot_seen_valid[output_tag_by_slot[slot + 1]];
        if (fresh_seen_slot == slot - 1 && fresh_seen_profile == output_tag_by_slot[slot + 1]) latched &= ~fresh_seen_bits;
        restore_latched[slot + 1] = kept != 0 && latched == kept;
      end
      take_stale_seen(slot);
      if (first_issue_slot.exists(saved) && first_issue_slot[saved] <= slot && settled_seen(slot)) begin
        fresh_seen_slot = slot;
        fresh_seen_profile = saved;
        fresh_seen_bits = kept & ~snapshot_seen_valid[saved];
        snapshot_seen_valid[saved] |= kept;
      end
    end
    if (first && output_tag_by_slot.exists(slot) && previous_tag_by_slot[slot] >= 0 &&
        output_tag_by_slot[slot] != previous_tag_by_slot[slot] &&
        !(save_by_slot.exists(slot - 1) && save_by_slot[slot - 1] == previous_tag_by_slot[slot]))
      fail($sformatf("slot %0d issues profile %0d after profile %0d without a save", slot, output_tag_by_slot[slot], previous_tag_by_slot[slot]));

    // the switch slot reads a snapshot and writes it back with a zero update
    read_profile = -1;
    if (seen.read[0] && seen.read_address[0] >= 8'h10) read_profile = (seen.read_address[0] - 8'h10) / 8;
    if (read_profile < 0) begin
      if (save_by_slot.exists(slot - 1)) fail($sformatf("bank %0d slot %0d: switch slot reads copy address 0x%02x", memory, slot, seen.read_address[0]));
      return;
    end
    if (!save_by_slot.exists(slot - 1) || !output_tag_by_slot.exists(slot)) begin
      fail($sformatf("bank %0d slot %0d reads the snapshot of profile %0d outside a switch", memory, slot, read_profile));
      return;
    end
    begin
      int           old_profile;
      int           new_profile;
      bit           restored;
      int           shift;
      longint       commit_edge;
      switch_seen_t record;
      old_profile = save_by_slot[slot - 1];
      new_profile = output_tag_by_slot[slot];
      commit_edge = slot_origin + 8 * (slot - 1);
      restored = restore_latched.exists(slot) && restore_latched[slot];
      shift = (register_at(REG_TAPSHIFT + 16 * new_profile, commit_edge) & 7) - (register_at(REG_TAPSHIFT + 16 * old_profile, commit_edge) & 7);
      if (read_profile != (restored ? new_profile : old_profile))
        fail($sformatf("bank %0d switch %0d -> %0d in slot %0d reads the snapshot of profile %0d, expected %0d (%s)", memory, old_profile,
                       new_profile, slot, read_profile, restored ? new_profile : old_profile, restored ? "restore" : "rescale"));
      for (int k = 0; k < 8; k++) begin
        bit [31:0] expected_word;
        bit [31:0] stale_word;
        expected_word = restored ? saved_snapshot[memory][new_profile][k] : rescale_word(saved_snapshot[memory][old_profile][k], shift);
        stale_word = stale_entry_word(slot, k);
        if (joins_in(slot, memory) == 1 || (joins_in(slot, memory) < 0 && seen.write_data[k] == stale_word)) expected_word = stale_word;
        if (!seen.written[k] || seen.write_data[k] != expected_word)
          fail($sformatf("bank %0d switch %0d -> %0d in slot %0d writes tap %0d = 0x%08x, expected 0x%08x (%s, shift %0d)", memory, old_profile,
                         new_profile, slot, k, seen.write_data[k], expected_word, restored ? "restored" : "rescaled", shift));
      end
      if (first) begin
        record.slot = slot;
        record.old_profile = old_profile;
        record.new_profile = new_profile;
        record.restored = restored;
        record.shift = shift;
        switches_seen.push_back(record);
      end
      switches_seen[switches_seen.size() - 1].tap0[memory] = seen.write_data[0];
      switches_seen[switches_seen.size() - 1].read_from[memory] = read_profile;
      for (int k = 0; k < 8; k++) switches_seen[switches_seen.size() - 1].taps[memory][k] = seen.write_data[k];
    end
  endfunction

  // A lane that joins reads zero taps in the slot of its join set, and writes
  // back the update of that slot alone. Out of the sum for 11 sets or more,
  // its delay line holds zeros, that update is zero and so is every tap. A
  // bubble three slots earlier gives a zero update too. An aligning set whose
  // lanes are all stale reads the initialization taps in place of zero.
  int zero_tap_checks;                   // every slot of a stale lane checked, initialization taps included
  int initial_tap_checks;

  function automatic void check_join_taps(int slot, int memory, bank_observed_t seen);
    int lane;
    bit initialized;
    lane = lane_of(memory);
    if (lane < 0 || !joins_by_slot.exists(slot * 4 + lane)) return;
    if (joins_by_slot[slot * 4 + lane].sets_out < 11 && output_tag_by_slot.exists(slot - 3)) return;
    initialized = initial_taps_in(slot);
    zero_tap_checks++;
    if (initialized) initial_tap_checks++;
    for (int k = 0; k < 8; k++)
      if (!seen.written[k] || seen.write_data[k] != stale_entry_word(slot, k))
        fail($sformatf("bank %0d (lane %0d) slot %0d writes tap %0d = 0x%08x, %s expected after %0d sets out of the sum",
                       memory, lane, slot, k, seen.write_data[k], initialized ? "the initialization taps" : "zero",
                       joins_by_slot[slot * 4 + lane].sets_out));
  endfunction

  function automatic void compare_bank_slot(bank_slot_t expected [4]);
    int slot;
    bit first;
    slot = expected[0].slot;
    compared_slots++;
    first = 1;
    for (int memory = 0; memory < 16; memory++) begin
      bank_observed_t seen;
      bit [3:0]       lanes;
      if (memory_kind[memory] != KIND_BANK) continue;
      if (!bank_seen[memory].exists(slot)) begin
        fail($sformatf("bank memory %0d has no traffic in slot %0d", memory, slot));
        continue;
      end
      seen = bank_seen[memory][slot];
      if (slot >= 2) check_switch_traffic(slot, memory, seen, first);
      first = 0;
      lanes = 0;
      for (int lane = 0; lane < 4; lane++) begin
        bit match;
        if (!bank_lanes[memory][lane]) continue;
        match = 1;
        for (int k = 0; k < 8; k++) begin
          if (!seen.written[k] || seen.write_address[k] != expected[lane].write_address[k] || seen.write_data[k] != expected[lane].write_data[k]) match = 0;
          if ((expected[lane].read_address[k] >= 0) != seen.read[k]) match = 0;
          if (seen.read[k] && seen.read_address[k] != expected[lane].read_address[k]) match = 0;
        end
        if (match) lanes[lane] = 1;
      end
      if (lanes == 0) begin
        int lane;
        lane = 0;
        while (!bank_lanes[memory][lane]) lane++;
        for (int k = 0; k < 8; k++)
          if (!seen.written[k] || seen.write_address[k] != expected[lane].write_address[k] || seen.write_data[k] != expected[lane].write_data[k] ||
              (seen.read[k] && seen.read_address[k] != expected[lane].read_address[k]) || ((expected[lane].read_address[k] >= 0) != seen.read[k])) begin
            fail($sformatf("bank %0d (lane %0d) slot %0d tap %0d: read %s0x%02x, write %s0x%02x = 0x%08x, model read 0x%02x, write 0x%02x = 0x%08x",
                           memory, lane, slot, k, seen.read[k] ? "" : "none ", seen.read_address[k], seen.written[k] ? "" : "none ",
                           seen.write_address[k], seen.write_data[k], expected[lane].read_address[k] & 8'hFF,
                           expected[lane].write_address[k], expected[lane].write_data[k]));
            break;
          end
      end else begin
        bank_lanes[memory] = lanes;
        check_join_taps(slot, memory, seen);

        // slicer error register to the first write of the set's update
        if (expected[0].update_slot >= 0) begin
          bit updated;
          updated = 0;
          for (int lane = 0; lane < 4; lane++) updated |= expected[lane].write_updated[0];
          if (updated && outputs_by_slot_edge.exists(expected[0].update_slot)) begin
            int distance;
            distance = int'(seen.write_edge[0] - outputs_by_slot_edge[expected[0].update_slot]);
            if (distance > write_delay_max) write_delay_max = distance;
            write_delay_count++;
          end
        end
      end
      bank_seen[memory].delete(slot);
    end
  endfunction

  function automatic void advance_model();
    longint known;
    if (slot_origin < 0 || coef_w == 0) return;
    if (model == null) model = new(coef_w, sum_state);

    // sets go to the model once every register write that can reach them is known
    while (sets_waiting.size() > 0 && slot_origin + 8 * sets_waiting[0].slot + 23 <= core_edge) begin
      set_t set;
      set = sets_waiting.pop_front();
      set.view = view_of(slot_origin + 8 * set.slot);
      outputs_by_slot_edge[set.slot] = slot_origin + 8 * set.slot + 20;
      model.push_set(set);
    end
    known = (core_edge - slot_origin - 23) / 8;
    if (core_edge - slot_origin < 23) return;
    if (sets_waiting.size() > 0 && sets_waiting[0].slot <= known) known = sets_waiting[0].slot - 1;
    model.set_known(int'(known));
    model.advance();
    while (model.results.size() > 0) compare_result(model.results.pop_front());
    while (model.bank_slots.size() >= 4) begin
      bank_slot_t group [4];
      for (int lane = 0; lane < 4; lane++) group[lane] = model.bank_slots.pop_front();
      compare_bank_slot(group);
      if (outputs_by_slot_edge.exists(group[0].slot - 8)) outputs_by_slot_edge.delete(group[0].slot - 8);
    end
  endfunction

  // MAIN CHECKING LOOP

  bit     bench_active = 0;
  int     sets_since_reset;
  longint core_release_ps = -1;

  function automatic void monitor_outputs();
    bit [31:0] value;
    value = {out_i, out_q, out_decision, out_tag, out_sof};
    if (!rst_n || core_edge < core_reset_edge) begin
      if (value !== 32'b0 || out_valid !== 1'b0) fail("decision outputs not zero in reset");
      held_value = '0;
      return;
    end
    if (out_valid === 1'b1) begin
      held_value = {1'b0, value};
      take_output();
      sets_since_reset++;
    end else if (out_valid !== 1'b0) fail("out_valid unknown");
    else if (value !== held_value[31:0]) fail("decision outputs changed without out_valid");
  endfunction

  function automatic void reset_port_checks();
    if (!rst_n || core_edge < core_reset_edge) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) fail("AXI ready high while the core is in reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail("AXI response valid while the core is in reset");
    end else if (core_edge > core_reset_edge + 1) begin
      if (s_axi_arready !== !s_axi_rvalid) fail("arready is not the inverse of rvalid");
      if (s_axi_bvalid === 1'b1 && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1)) fail("write ready while a response waits");
    end
  endfunction

  always @(posedge clk_axi_out)
    if (bench_active && (!rst_n || core_edge + 1 < core_reset_edge)) fail("clk_axi_out ran while the core was in reset");

  // Scenario tasks wait on this event rather than on expressions, which a
  // two-state simulator would evaluate at every change of their operands.
  event checked;

  always @(negedge clk_core) begin
    if (bench_active) begin
      reset_port_checks();
      axi_step();
      drain_probe();
      age_offers();
      monitor_outputs();
      measure_latency();
      check_released_markers();
      advance_model();
    end
    axi_capture();
    -> checked;
  end

  // RESETS SEEN BY THE BENCH

  function automatic void clear_core_state();
    model = null;
    sum_state.reset();
    last_decision_edge = -1;
    joins.delete();
    joins_by_slot.delete();
    gave_up.delete();
    gave_up_edges.delete();
    control_clears_lost = 0;
    previous_members = 0;
    for (int b = 0; b < 4; b++) sets_without[b] = 0;
    slot_origin = -1;
    outputs_by_slot.delete();
    outputs_by_slot_edge.delete();
    sets_waiting.delete();
    for (int memory = 0; memory < 16; memory++) bank_seen[memory].delete();
    early_bank.delete();
    reset_buffers();
    for (int b = 0; b < 4; b++) begin
      committed[b] = -1;
      expected_overflow[b] = 0;
      expected_breset[b] = 0;
      last_drop_edge[b] = -1;
      branch_reset_edge[b] = -1;
      branch_release_edge[b] = -1;
    end
    expected_timeout = 0;
    timeout_edges.delete();
    expected_mismatch = 0;
    expected_seqgap = 0;
    last_commit_edge = -1;
    latency_waiting.delete();
    last_output_edge = -1;
    last_valid_edge = -1;
    previous_head = '{-1, -1, -1, -1};
    held_value = '0;
    output_tag_by_slot.delete();
    previous_tag_by_slot.delete();
    last_output_tag = 0;
    first_issue_slot.delete();
    save_by_slot.delete();
    for (int p = 0; p < 8; p++) snapshot_seen_valid[p] = 0;
    stale_seen = 0;
    stale_seen_slot = -1;
    fresh_seen_slot = -1;
    fresh_seen_profile = 0;
    fresh_seen_bits = 0;
    restore_latched.delete();
    members_by_slot.delete();
    sets_since_reset = 0;
    reset_registers();
    write_queue.delete();
    read_queue.delete();
    write_state = CHANNEL_IDLE;
    read_state = CHANNEL_IDLE;
    address_beat_taken = 0;
    data_beat_taken = 0;
    beat_wait = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
  endfunction

  always @(negedge rst_n) begin
    if (bench_active) begin
      drain_probe();
      if (write_state != CHANNEL_IDLE || read_state != CHANNEL_IDLE) fail("AXI transfer open when rst_n fell");
      clear_core_state();
      realignments.push_back(-1);
    end
  end

  always @(posedge rst_n) begin
    core_reset_edge = core_edge + 2;
    core_release_ps = now_ps();
  end

  for (genvar b = 0; b < 4; b++) begin : branch_release_watch
    always @(posedge rst_b_n[b]) if (bench_active) branch_release_edge[b] = core_edge;
  end

  for (genvar b = 0; b < 4; b++) begin : branch_reset_watch
    always @(negedge rst_b_n[b]) begin
      if (bench_active) begin
        drain_probe();
        branch_reset_edge[b] = core_edge;
        pointer_resync[b] = 1;
        expected_breset[b]++;
        offered[b].delete();
      end
    end
  end

  // RUN SET-UP

  function automatic void default_settings();
    frame_tags.delete();
    stray_tags.delete();
    for (int b = 0; b < 4; b++) tag_override[b].delete();
    skew = '{0, 40, 80, 128};
    ppm = '{300, -120, 60, -300};
    phase_ps = '{1234, 9871, 17017, 23573};
    alpha = '{16, -6, 20, 12};
    alpha_q = '{6, 10, -4, -8};
    frame_burst_start = 0;
    frame_burst_length = 0;
    initial_burst = 0;
    steering = 0;
    spread_samples = 0;
    all_markers = 0;
    slowest = 3;
    start_enables = 4'hF;
    tx_modulation = '{0, 1, 2, 3, 0, 1, 2, 3};

    // Outer points at 256 to 420 of the 512 output range, and gains that match
    // a fixed input level per constellation. Profile 0 is the training mode and
    // adapts fast. The denser constellations get larger steps, because a tap
    // moves only once |m x| reaches its LSB, and the error at which the loop
    // stops must stay well inside their half spacing.
    tx_half = '{256, 128, 56, 28, 200, 120, 52, 26};
    tx_gain = '{410, 910, 819, 421, 1280, 427, 1521, 783};
    tx_shift = '{0, 1, 1, 0, 2, 0, 2, 1};
    tx_step = '{192, 128, 160, 224, 160, 128, 160, 224};
    for (int b = 0; b < 4; b++) begin
      next_symbol[b] = 0;
      last_offered[b] = 0;
      repeat_pending[b] = 0;
      drop_symbol[b] = -1;
      repeat_symbol[b] = -1;
      stall_symbol[b] = -1;
      burst_from[b] = -1;
      burst_until[b] = -1;
      single_drop[b] = 0;
      fill_cap[b] = 0;
      hold_until_ps[b] = 0;
      hold_symbol[b] = -1;
      write_delay_ps[b] = -1;
      stalled_since[b] = -1;
      release_plan_ps[b] = -1;
      silent_from[b] = -1;
      silent_until[b] = -1;
      unmarked_from[b] = -1;
      unmarked_until[b] = -1;
      in_valid[b] = 0;
      in_i[b] = 0;
      in_q[b] = 0;
      in_tag[b] = 0;
      in_sof[b] = 0;
      rst_b_n[b] = 1;
    end
    for (int n = 0; n < 8; n++) begin
      phase_covered[n] = 0;
      phase_targeted[n] = 0;
    end
    for (int memory = 0; memory < 16; memory++) begin
      memory_kind[memory] = KIND_UNKNOWN;
      port_a_edge[memory] = -1;
      port_b_edge[memory] = -2;
    end
    stream_on = 0;
  endfunction

  task automatic power_up(bit hold_reset = 0);
    if (restarting) begin
      restart(hold_reset);
      return;
    end
    rst_n = 1;
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    scan_en = 0;
    scan_in = 0;
    total_symbols = frame_tags.size() * FRAME;
    for (int b = 0; b < 4; b++) bclk_period_ps[b] = int'(grade * 1.0e6 / (34.0 * (1.0 + real'(ppm[b]) * 1.0e-6)) + 0.5);
    clear_core_state();

    // Power-on reset through the test-mode bypass. A two-state simulator starts
    // every synchronizer at 0, so the AXI domain, whose clock is stopped in
    // reset, would otherwise never see a falling reset edge.
    test_mode = 1;
    #(1ns);
    rst_n = 0;
    check_bypass(4'b0101);
    rst_n = 0;
    check_bypass(4'b1010);
    rst_n = 0;
    #(1ns);
    test_mode = 0;
    bench_probe_pkg::accesses.delete();
    wait_until_ps(grade_ps(100000));
    bench_active = 1;
    #(grade_ps(57300));
    if (!hold_reset) rst_n = 1;
  endtask

  // A later run of a sequence starts from rst_n, which the last one left low
  bit restarting;

  task automatic restart(bit hold_reset);
    total_symbols = frame_tags.size() * FRAME;
    for (int b = 0; b < 4; b++) bclk_period_ps[b] = int'(grade * 1.0e6 / (34.0 * (1.0 + real'(ppm[b]) * 1.0e-6)) + 0.5);
    clear_core_state();
    clear_run_state();
    bench_probe_pkg::accesses.delete();
    held_accesses.delete();
    #(grade_ps(300000));
    bench_active = 1;
    #(grade_ps(57300));
    restarting = 0;
    if (!hold_reset) rst_n = 1;
  endtask

  task automatic stop_for_restart();
    stream_on = 0;
    while (write_state != CHANNEL_IDLE || read_state != CHANNEL_IDLE || write_queue.size() > 0 || read_queue.size() > 0) @(checked);
    bench_active = 0;
    rst_n = 0;
    for (int b = 0; b < 4; b++) begin
      rst_b_n[b] = 1;
      in_valid[b] = 0;
    end
    restarting = 1;
    #(grade_ps(200000));
  endtask

  // figures and records that span a whole run
  function automatic void clear_run_state();
    output_log.delete();
    realignments.delete();
    interval_sum = 0;
    interval_count = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    latency_count = 0;
    latency_off = 0;
    write_delay_max = -1;
    write_delay_count = 0;
    latency_by_edge.delete();
    switch_events.delete();
    switch_slots.delete();
    switch_seen = 0;
    restore_seen = 0;
    rescale_seen = 0;
    compared_outputs = 0;
    compared_slots = 0;
    switches_seen.delete();
    zero_tap_checks = 0;
    initial_tap_checks = 0;
    gray_checks = 0;
    error_kinds.delete();
    scenario_expired = 0;
  endfunction

  // In test mode the writers run on clk_core and follow their reset ports with
  // no synchronizer: released with rst_n just ahead of the first offer, a
  // branch writes two symbols at consecutive addresses, and a held one none.
  task automatic check_bypass(bit [3:0] released);
    int written [4];
    int address [4];
    @(negedge clk_core);
    rst_n = 1;
    for (int b = 0; b < 4; b++) begin
      rst_b_n[b] = released[b];
      written[b] = 0;
      address[b] = -1;
    end
    bench_probe_pkg::accesses.delete();
    for (int n = 0; n < 2; n++) begin
      for (int b = 0; b < 4; b++) begin
        in_valid[b] = 1;
        in_i[b] = 10'(9'h155 + 16 * b + n);
        in_q[b] = 10'(9'h0AA - 16 * b - n);
        in_tag[b] = 3'(b);
        in_sof[b] = n == 0;
      end
      @(negedge clk_core);
    end
    for (int b = 0; b < 4; b++) in_valid[b] = 0;
    repeat (3) @(negedge clk_core);
    foreach (bench_probe_pkg::accesses[n]) begin
      bench_probe_pkg::access_t access;
      access = bench_probe_pkg::accesses[n];
      if (access.port_b || !access.write) continue;
      for (int b = 0; b < 4; b++) begin
        int k;
        k = written[b];
        if (k < 2 && access.data == {4'b0, 4'(k), k == 0, 3'(b), 10'(9'h0AA - 16 * b - k), 10'(9'h155 + 16 * b + k)}) begin
          if (k == 1 && access.address != 8'(address[b] + 1))
            fail($sformatf("test mode: writer %0d wrote at 0x%02x after 0x%02x", b, access.address, address[b]));
          address[b] = access.address;
          written[b]++;
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (written[b] != (released[b] ? 2 : 0))
        fail($sformatf("test mode: writer %0d with its reset port %s wrote %0d of 2 symbols", b, released[b] ? "high" : "low", written[b]));
      rst_b_n[b] = 1;
      in_sof[b] = 0;
    end
  endtask

  task automatic program_profiles();
    write_register(REG_CONTROL, control_word(start_enables, 1));
    for (int p = 0; p < 8; p++) begin
      write_register(REG_GAIN + 16 * p, tx_gain[p]);
      write_register(REG_SLICE + 16 * p, (tx_modulation[p] << 12) | tx_half[p]);
      write_register(REG_STEP + 16 * p, tx_step[p]);
      write_register(REG_TAPSHIFT + 16 * p, tx_shift[p]);
    end
  endtask

  task automatic start_stream();
    stream_start_ps = real'(now_ps()) + 150000.0 * grade;
    stream_on = 1;
  endtask

  // until an output carries this symbol or a later one
  task automatic wait_output(int symbol);
    while ((output_log.size() == 0 || output_log[output_log.size() - 1].first < symbol) && !expired()) @(checked);
  endtask

  task automatic wait_symbol(int branch, int symbol);
    while (next_symbol[branch] < symbol && !expired()) @(checked);
  endtask

  // wait for the last symbol, then for the pipeline to drain
  task automatic wait_drained();
    while ((next_symbol[0] < total_symbols || next_symbol[1] < total_symbols ||
            next_symbol[2] < total_symbols || next_symbol[3] < total_symbols) && !expired()) @(checked);
    repeat (16) @(posedge bclk[0]);
    forever begin
      @(negedge clk_core);
      if ((core_edge - last_valid_edge > 600 && held_accesses.size() == 0) || expired()) break;
    end
  endtask

  // a release time between two edges of every clock, at least this far
  // ahead; a search that finds none fails the run
  function automatic longint release_time(longint after_ps);
    longint candidate;
    candidate = after_ps;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      bit clear;
      clear = 1;
      if ((candidate - core_first_ps) % core_period_ps < 600 || (candidate - core_first_ps) % core_period_ps > core_period_ps - 600) clear = 0;
      for (int b = 0; b < 4; b++) begin
        longint phase;
        phase = (candidate - grade_ps(phase_ps[b])) % bclk_period_ps[b];
        if (phase < 2000 || phase > bclk_period_ps[b] - 2000) clear = 0;
      end
      if (clear) return candidate;
      candidate += 737;
    end
    fail($sformatf("release_time: no release clear of every clock edge in 2000 tries after %0d ps", after_ps));
    return candidate;
  endfunction

  task automatic wait_until_ps(longint time_ps);
    if (time_ps > now_ps()) #(time_ps - now_ps());
  endtask

  // branch b stalls before this symbol and offers it again once its writer is released
  task automatic stall_branch(int branch, int symbol);
    stalled_since[branch] = -1;
    stall_symbol[branch] = symbol;
  endtask

  task automatic wait_stalled(int branch);
    while (stalled_since[branch] < 0 && !expired()) @(checked);
    wait_until_ps(stalled_since[branch] + 12 * bclk_period_ps[branch]);
  endtask

  // FINAL CHECKS

  function automatic int counter_value(int count);
    return count > 16'hFFFF ? 16'hFFFF : count;
  endfunction

  task automatic check_counters(bit at_rest);
    int status;
    int expected_status;
    bit [3:0] in_sum;
    longint clock_edge;
    check_register(REG_MISMATCH, expected_mismatch, "MISMATCH");
    check_register(REG_SEQGAP, expected_seqgap, "SEQGAP");
    check_register(REG_TIMEOUT, counter_value(expected_timeout), "TIMEOUT");
    check_register(REG_SWITCHES, model == null ? 0 : model.switch_count, "SWITCHES");
    for (int b = 0; b < 4; b++) begin
      check_register(REG_OVERFLOW + 4 * b, expected_overflow[b], $sformatf("OVERFLOW%0d", b));
      check_register(REG_BRESET + 4 * b, expected_breset[b], $sformatf("BRESET%0d", b));
    end
    check_register(REG_SETS, sets_since_reset, "SETS");
    if (!at_rest) return;

    // aligned, banks ready, profile, snapshot valid bits, resets and the sum at rest
    in_sum = sum_state.status_in_sum(enabled_at(core_edge));
    expected_status = in_sum != 0 ? 32'h3 : 32'h2;
    expected_status |= in_sum << 24;
    for (int b = 0; b < 4; b++) if (!rst_b_n[b]) expected_status |= 1 << (16 + b);
    if (model != null) begin
      expected_status |= model.current_profile << 4;
      for (int p = 0; p < 8; p++) if (model.snapshot_valid[p]) expected_status |= 1 << (8 + p);
    end
    check_register(REG_STATUS, expected_status, "STATUS at rest");
  endtask

  task automatic final_checks(int expected_realign [$], bit prefix_only = 0, bit at_rest = 1);
    string seen;
    check_counters(at_rest);
    seen = "";
    foreach (realignments[n]) seen = {seen, $sformatf(" %0d", realignments[n])};
    note($sformatf("alignments at frames:%s (-1 marks rst_n)", seen));
    if (prefix_only ? realignments.size() < expected_realign.size() : realignments.size() != expected_realign.size())
      fail($sformatf("%0d alignments, expected %0d", realignments.size(), expected_realign.size()));
    else
      foreach (expected_realign[n])
        if (realignments[n] != expected_realign[n]) fail($sformatf("alignment %0d at frame %0d, expected %0d", n, realignments[n], expected_realign[n]));
    if (outputs_by_slot.size() != 0) fail($sformatf("%0d outputs never compared with the model", outputs_by_slot.size()));
    if (latency_off > 0)
      fail($sformatf("%0d of %0d sets reach out_valid %0d to %0d cycles after the issue edge that the buffer reads give, not 20",
                     latency_off, latency_count, latency_min, latency_max));
    for (int memory = 0; memory < 16; memory++) begin
      if (memory_kind[memory] != KIND_BANK) continue;
      if (bank_lanes[memory] == 0) fail($sformatf("bank memory %0d hits no lane", memory));
    end
    note($sformatf("compared %0d outputs and %0d bank slots with the model; switches %0d (restored %0d, rescaled %0d)",
                   compared_outputs, compared_slots, switch_seen, restore_seen, rescale_seen));
    if (switches_seen.size() != switch_seen)
      fail($sformatf("%0d switches in the bank traffic, %0d in the model", switches_seen.size(), switch_seen));
    note($sformatf("expected counters: mismatch %0d, seqgap %0d, timeout %0d, overflow %0d %0d %0d %0d",
                   expected_mismatch, expected_seqgap, expected_timeout,
                   expected_overflow[0], expected_overflow[1], expected_overflow[2], expected_overflow[3]));
  endtask

  function automatic void identify_memories();
    int banks;
    int buffers [4];
    banks = 0;
    for (int b = 0; b < 4; b++) buffers[b] = 0;
    foreach (bench_probe_pkg::memory_name[n]) begin
      if (memory_kind[n] == KIND_BANK) banks++;
      else if (memory_kind[n] >= 0) buffers[memory_kind[n]]++;
    end
    if (bench_probe_pkg::memory_name.size() != 8) fail($sformatf("%0d macros seen, 8 expected", bench_probe_pkg::memory_name.size()));
    if (banks != 4) fail($sformatf("%0d bank macros identified", banks));
    for (int b = 0; b < 4; b++) if (buffers[b] != 1) fail($sformatf("%0d EB macros on bclk%0d", buffers[b], b));
  endfunction

  // stream scoring: each output names the symbols of its committed heads, and
  // its decision must be the point that was sent
  function automatic void score_stream(output int lost, output int repeated, output int tag_errors, output int wrong);
    int seen [int];
    lost = 0;
    repeated = 0;
    tag_errors = 0;
    wrong = 0;
    foreach (output_log[n]) begin
      output_t observed;
      int      symbol;
      observed = output_log[n];
      symbol = observed.first;
      if (symbol < 0 || symbol >= total_symbols) begin
        wrong++;
        continue;
      end
      for (int b = 0; b < 4; b++)
        if (observed.members[b] && observed.symbol[b] != symbol) begin
          fail($sformatf("output %0d combines symbol %0d with symbol %0d of branch %0d", n, symbol, observed.symbol[b], b));
          break;
        end
      if (seen.exists(symbol)) repeated++;
      seen[symbol] = 1;
      if (observed.tag != profile_of(symbol)) tag_errors++;
      if (observed.decision != expected_decision(symbol) || observed.sof != (symbol % FRAME == 0)) begin
        if (trace && wrong < 20) $display("TRACE output %0d: decision 0x%02x tag %0d, symbol %0d sent 0x%02x tag %0d (i %0d q %0d)", n,
                                          observed.decision, observed.tag, symbol, expected_decision(symbol), profile_of(symbol), observed.out_i, observed.out_q);
        wrong++;
      end
    end
    lost = total_symbols - seen.size();
  endfunction

  // Decisions with the taps left at their initial values, rescaled into each
  // profile: the channel must give wrong ones, or the run would not show that
  // the loop adapts.
  function automatic int untrained_wrong();
    int count;
    count = 0;
    for (int symbol = 0; symbol < total_symbols; symbol++) begin
      int     profile;
      int     tap;
      longint sum [2];
      int     index [2];
      int     point;
      profile = profile_of(symbol);
      tap = (1 << (coef_w - 2)) >>> tx_shift[profile];
      for (int axis = 0; axis < 2; axis++) begin
        longint v;
        sum[axis] = 0;
        for (int b = 0; b < 4; b++) sum[axis] += saturate((longint'(tap) * sample(b, symbol, axis)) >>> (coef_w - 2), 14);
        v = saturate((sum[axis] * tx_gain[profile] + 512) >>> 10, 10);
        slice_axis(int'(v), tx_half[profile], tx_levels(profile), index[axis], point);
      end
      if (index[0] != point_index_i(symbol) || index[1] != point_index_q(symbol)) count++;
    end
    return count;
  endfunction

  // largest distance of the output from the sent point, by profile
  function automatic void residual_errors(int from_symbol);
    int largest [8];
    int count [8];
    for (int p = 0; p < 8; p++) begin
      largest[p] = -1;
      count[p] = 0;
    end
    foreach (output_log[n]) begin
      int symbol;
      int profile;
      int levels;
      int distance;
      symbol = output_log[n].first;
      if (symbol < from_symbol || symbol >= total_symbols) continue;
      profile = profile_of(symbol);
      levels = tx_levels(profile);
      distance = (2 * point_index_i(symbol) - (levels - 1)) * tx_half[profile] - output_log[n].out_i;
      if (distance < 0) distance = -distance;
      if (distance > largest[profile]) largest[profile] = distance;
      distance = (2 * point_index_q(symbol) - (levels - 1)) * tx_half[profile] - output_log[n].out_q;
      if (distance < 0) distance = -distance;
      if (distance > largest[profile]) largest[profile] = distance;
      count[profile]++;
    end
    for (int p = 0; p < 8; p++)
      if (count[p] > 0)
        note($sformatf("profile %0d (%0d levels, half spacing %0d, step %0d): largest |p - v| %0d over %0d outputs after training",
                       p, tx_levels(p), tx_half[p], tx_step[p], largest[p], count[p]));
  endfunction

  // SCENARIOS

  task automatic run_workload();
    int  lost;
    int  repeated;
    int  tag_errors;
    int  wrong;
    real cycles_per_symbol;
    int  covered;
    int  untrained;
    default_settings();

    // frame 0 trains the taps in QPSK, and the dense constellations follow
    frame_tags = '{0, 3, 5, 3, 1, 6, 2, 7, 5, 0, 4, 6, 1};
    skew = '{0, 64, 128, 192};
    frame_burst_start = 200;
    frame_burst_length = 32;
    steering = 1;
    slowest = 3;
    power_up();
    start_stream();
    program_profiles();

    // Branch 1 leaves the sum in frame 9, a QPSK frame in which the others
    // carry the decisions. It arrives 128 symbols ahead of the sum's heads,
    // so enabled before its marker of frame 10 it holds that marker, and joins
    // at the switch set of frame 10.
    wait_sum(9 * FRAME + 100);
    set_enables(4'b1101);
    wait_sum(9 * FRAME + 200);
    set_enables(4'hF);
    wait_drained();
    final_checks('{0});
    check_joins('{join_of(1, 10 * FRAME)});
    check_gave_up('{});
    if (expected_timeout != 0) fail($sformatf("%0d time-outs, none expected", expected_timeout));

    score_stream(lost, repeated, tag_errors, wrong);
    untrained = untrained_wrong();
    note($sformatf("%0d of %0d decisions would be wrong with the initial taps", untrained, total_symbols));
    if (untrained < total_symbols / 10) fail("the channel needs no adaptation");
    residual_errors(FRAME);
    cycles_per_symbol = interval_count > 0 ? real'(interval_sum) / real'(interval_count) : 99.0;
    covered = 0;
    for (int n = 0; n < 8; n++) covered += phase_covered[n];
    note($sformatf("%0d full-buffer intervals, %0d latency samples, %0d error-to-write samples, %0d wrong decisions",
                   interval_count, latency_count, write_delay_count, wrong));
    note($sformatf("switch sets completed by the slowest branch at %0d of 8 slot cycles", covered));
    if (covered != 8) fail("switch arrival phases do not cover every slot cycle");
    if (interval_count < 100 || latency_count < 100 || write_delay_count < 100) fail("too few samples for the figures");
    if (cycles_per_symbol > 8.0) fail("more than 8 cycles per symbol with every buffer holding data");
    if (lost != 0 || repeated != 0 || tag_errors != 0) fail("symbols lost, repeated or mistagged");
    if (wrong != 0) fail($sformatf("%0d decisions differ from the sent points", wrong));
    if (model.switch_count < 12) fail("fewer than 12 profile switches");
    if (last_valid_edge - core_reset_edge > 49999) fail("workload longer than 49,999 cycles");

    $display("FIGURE cycles_per_symbol %0.3f", cycles_per_symbol);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE error_to_write_cycles %0d", write_delay_max);
    $display("FIGURE profile_switches %0d", model.switch_count);
    $display("FIGURE workload_cycles %0d", last_valid_edge - core_reset_edge);
    $display("FIGURE lost_symbols %0d", lost);
    $display("FIGURE repeated_symbols %0d", repeated);
    $display("FIGURE tag_errors %0d", tag_errors);
    print_switches();
  endtask

  // One line a switch: the cycle of the switch set at the decision ports,
  // counted as workload_cycles is, its latency ('-' where the set was not
  // measured), and the latency of the nearest measured sets before and after
  // it with their distance in cycles.
  task automatic print_switches();
    foreach (switch_slots[n]) begin
      longint output_edge;
      longint earlier;
      longint later;
      string  at_switch;
      output_edge = slot_origin + 8 * switch_slots[n] + 20;
      earlier = -1;
      later = -1;
      foreach (latency_by_edge[measured]) begin
        if (measured < output_edge) earlier = measured;
        if (measured > output_edge && later < 0) later = measured;
      end
      at_switch = latency_by_edge.exists(output_edge) ? $sformatf("%0d", latency_by_edge[output_edge]) : "-";
      if (earlier < 0 || later < 0) begin
        fail($sformatf("switch %0d in slot %0d has no measured set on both sides", n + 1, switch_slots[n]));
        continue;
      end
      $display("SWITCH %0d cycle %0d slot %0d old %0d new %0d %s shift %0d latency %s before %0d at %0d after %0d at %0d", n + 1,
               output_edge - core_reset_edge, switch_slots[n], switch_events[n].old_profile, switch_events[n].new_profile,
               switch_events[n].restored ? "restored" : "rescaled", switch_events[n].shift, at_switch,
               latency_by_edge[earlier], earlier - output_edge, latency_by_edge[later], later - output_edge);
    end
  endtask

  task automatic run_reset_core();
    longint release_ps;
    longint write_edge;
    longint read_edge;
    int     data;
    default_settings();
    frame_tags = '{0, 2, 2, 5, 5, 1};
    skew = '{0, 3, 6, 9};
    power_up();
    start_stream();
    program_profiles();

    // rst_n alone in mid-frame, released so that branch b offers its marker on clock_edge b+1
    wait_symbol(0, FRAME + 200);
    rst_n = 0;
    for (int b = 0; b < 4; b++) stall_branch(b, 2 * FRAME - b);
    for (int b = 0; b < 4; b++) wait_stalled(b);
    release_ps = release_time(now_ps() + grade_ps(70000));
    for (int b = 0; b < 4; b++) release_plan_ps[b] = release_ps;
    wait_until_ps(release_ps);
    rst_n = 1;

    // requests offered in the first cycle after the reset
    background_write(REG_STEP, 77);
    background_read(REG_ID);
    while (!(background_write_done && background_read_done)) @(checked);
    write_edge = background_write_edge;
    read_edge = background_read_edge;
    data = background_read_data;
    if (write_edge != core_reset_edge + 4 || read_edge != core_reset_edge + 4)
      fail($sformatf("AXI write and read offered at release taken at edges %0d and %0d, the second clk_axi edge after the core reset is %0d",
                     write_edge, read_edge, core_reset_edge + 4));
    if (data != 32'h5344_4301) fail($sformatf("ID read after reset gives 0x%08x", data));
    note($sformatf("first AXI write taken %0d cycles after rst_n rose", write_edge - edge_of_time(release_ps)));
    // the banks are ready from the end of slot 1, 16 edges after the core reset
    for (int n = 0; n < 6; n++) begin
      axi_read(REG_STATUS, data, -1, read_edge);
      if (data[1] != (read_edge > core_reset_edge + 16))
        fail($sformatf("STATUS read at edge %0d, %0d after the core reset, shows banks ready %0d", read_edge, read_edge - core_reset_edge, data[1]));
    end
    check_register(REG_STEP, 77, "STEP0 written in the first cycle after reset");
    for (int address = REG_MISMATCH; address <= REG_SETS; address += 4) check_register(address, 0, "counter after rst_n");
    program_profiles();
    wait_drained();
    final_checks('{0, -1, 3});
    if (expected_timeout != 2) fail($sformatf("%0d markers timed out, 2 expected", expected_timeout));
  endtask

  // STATUS[23:20] as a read taken at this edge returns it, from the bench's
  // fetch record: a marker fetched at edge F is the valid head from F+2 until
  // the next fetch pops it. The branch in reset holds nothing.
  function automatic bit [3:0] expected_holding(longint read_edge, int in_reset);
    bit [3:0] bits;
    bits = 0;
    for (int b = 0; b < 4; b++) begin
      fetch_t last;
      bit     found;
      if (b == in_reset) continue;
      found = 0;
      foreach (fetches[b][n])
        if (fetches[b][n].clock_edge <= read_edge - 1) begin
          last = fetches[b][n];
          found = 1;
        end
      if (found && last.clock_edge <= read_edge - 3 && entries[b][last.entry].sof) bits[b] = 1;
    end
    return bits;
  endfunction

  task automatic run_reset_branch();
    int event_frame [4] = '{0, 2, 4, 5};
    bit [3:0] holding_ones;
    bit [3:0] holding_zeros;
    default_settings();
    holding_ones = 0;
    holding_zeros = 0;
    frame_tags = '{0, 0, 1, 1, 2, 2, 3, 3};
    skew = '{0, 5, 10, 15};
    power_up();
    start_stream();
    program_profiles();
    for (int b = 0; b < 4; b++) begin
      longint release_ps;
      int     status;
      longint clock_edge;
      wait_symbol(b, event_frame[b] * FRAME + 200);
      rst_b_n[b] = 0;
      stall_branch(b, (event_frame[b] + 1) * FRAME - b);
      #(grade_ps(300000));
      axi_read(REG_STATUS, status, -1, clock_edge);
      if (status[16 + b] != 1 || status[0] != 0 || (status[19:16] & ~(4'b1 << b)) != 0)
        fail($sformatf("STATUS 0x%08x while branch %0d is in reset", status, b));
      wait_stalled(b);

      // the other branches hold their next markers while branch b is in reset
      for (int c = 0; c < 4; c++) if (c != b) wait_symbol(c, (event_frame[b] + 1) * FRAME + 1);
      for (int n = 0; n < 4; n++) begin
        bit [3:0] expected;
        axi_read(REG_STATUS, status, -1, clock_edge);
        expected = expected_holding(clock_edge, b);
        holding_ones |= expected;
        holding_zeros |= ~expected;
        if (status[23:20] != expected || status[0] != 0)
          fail($sformatf("STATUS 0x%08x at edge %0d with branch %0d in reset, markers held 0x%0x expected", status, clock_edge, b, expected));
        #(grade_ps(250000));
      end
      release_ps = release_time(now_ps() + grade_ps(70000));
      release_plan_ps[b] = release_ps;
      wait_until_ps(release_ps);
      rst_b_n[b] = 1;
    end
    wait_drained();
    final_checks('{0, 2, 4, 5, 6});
    if (expected_timeout != 6) fail($sformatf("%0d markers timed out, 6 expected", expected_timeout));
    if (holding_ones != 4'hF || holding_zeros != 4'hF)
      fail($sformatf("STATUS hold bits seen set 0x%0x and clear 0x%0x, every bit both expected", holding_ones, holding_zeros));
  endtask

  // entry of branch b that carries this symbol, once it has been fetched
  function automatic longint fetch_edge_of(int branch, int symbol);
    for (int n = entries[branch].size() - 1; n >= 0; n--)
      if (entries[branch][n].symbol == symbol) return entries[branch][n].fetch_edge;
    return -1;
  endfunction

  // A branch reset placed around the commit edge of a switch set. Branch 3 holds
  // back the marker, so its fetch fixes the commit edge, and the reset falls at
  // a chosen offset from that edge: before edge E-2 the commit is blocked, after
  // it the set is committed and issued.
  task automatic run_reset_commit();
    longint offset_ps [4];
    int     blocked_count;
    int     taken_count;
    default_settings();
    frame_tags = '{0, 1, 2, 3, 4, 5, 6, 7, 0};
    skew = '{0, 2, 4, 6};
    offset_ps[0] = -5 * core_half_ps;
    offset_ps[1] = -2 * core_period_ps - 300;
    offset_ps[2] = -2 * core_period_ps + 300;
    offset_ps[3] = -300;
    blocked_count = 0;
    taken_count = 0;
    power_up();
    start_stream();
    program_profiles();
    for (int event_number = 0; event_number < 4; event_number++) begin
      int     frame;
      int     branch;
      longint fetch_edge;
      longint commit_edge;
      longint assert_ps;
      bit     taken;
      bit     expect_taken;
      frame = 2 * event_number + 1;
      branch = event_number;
      wait_output(frame * FRAME - 40);
      stall_branch(3, frame * FRAME);
      wait_stalled(3);
      release_plan_ps[3] = now_ps();
      fetch_edge = -1;
      while (fetch_edge < 0) begin
        @(negedge clk_core);
        #(2ps);
        fetch_edge = fetch_edge_of(3, frame * FRAME);
      end
      commit_edge = fetch_edge + 3;
      while ((commit_edge - slot_origin) % 8 != 0) commit_edge++;
      assert_ps = time_of_edge(commit_edge) + offset_ps[event_number];
      if (assert_ps <= now_ps()) begin
        fail($sformatf("branch reset %0d: commit edge %0d leaves no time for an offset of %0d ps", event_number, commit_edge, offset_ps[event_number]));
        assert_ps = now_ps() + 1;
      end
      wait_until_ps(assert_ps);
      rst_b_n[branch] = 0;
      expect_taken = assert_ps > time_of_edge(commit_edge - 2);
      wait_until_ps(release_time(now_ps() + 3 * bclk_period_ps[branch]));
      rst_b_n[branch] = 1;

      // the marker set is issued whole or not at all
      while (core_edge <= commit_edge + 40) @(checked);
      taken = 0;
      foreach (output_log[n])
        if (output_log[n].first == frame * FRAME) begin
          taken = 1;
          if (output_log[n].clock_edge != commit_edge + 28)
            fail($sformatf("branch reset %0d: marker set out at edge %0d, commit edge %0d predicted", event_number, output_log[n].clock_edge, commit_edge));
          if (output_log[n].tag != frame_tags[frame]) fail($sformatf("branch reset %0d: marker set issued with tag %0d", event_number, output_log[n].tag));
        end
      note($sformatf("branch %0d reset %0d ps from commit edge %0d: switch set %s", branch, assert_ps - time_of_edge(commit_edge), commit_edge,
                     taken ? "committed and issued" : "not committed"));
      if (taken != expect_taken) fail($sformatf("branch reset %0d: set %s, expected %s", event_number, taken ? "committed" : "blocked",
                                                expect_taken ? "committed" : "blocked"));
      if (taken) taken_count++;
      else blocked_count++;
    end
    wait_drained();
    final_checks('{0, 2, 4, 6, 8});
    if (taken_count != 2 || blocked_count != 2) fail("the resets did not both block and pass a switch commit");
  endtask

  task automatic run_slip();
    default_settings();
    frame_tags = '{0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 0};
    skew = '{0, 4, 8, 12};
    drop_symbol[1] = FRAME + 150;
    repeat_symbol[2] = 3 * FRAME + 150;


    power_up();
    start_stream();
    program_profiles();

    // each buffer overflows in turn: another branch stalls the deskew while
    // this one offers a symbol at every edge. Branches 1 and 3 drop a single
    // symbol, so their overflow toggle changes once and holds.
    for (int b = 0; b < 4; b++) begin
      int frame;
      int stalled;
      int saved_from;
      int saved_until;
      frame = 5 + 2 * b;
      stalled = b == 3 ? 2 : 3;
      wait_symbol(b, frame * FRAME + 100);
      stall_branch(stalled, next_symbol[stalled] + 2);
      single_drop[b] = b % 2;
      saved_from = burst_from[b];
      saved_until = burst_until[b];
      burst_from[b] = next_symbol[b];
      burst_until[b] = next_symbol[b] + 320;
      wait_symbol(b, burst_until[b]);
      release_plan_ps[stalled] = now_ps();
      burst_from[b] = saved_from;
      burst_until[b] = saved_until;
    end
    // Branch 0 runs 240 symbols ahead past the marker of frame 14, then fills
    // its buffer while the deskew stalls and drops one symbol. The stream
    // realigns on that marker, which is still buffered, and the sets after it
    // meet the gap while aligned.
    fill_cap[0] = 240;
    burst_from[0] = 14 * FRAME - 500;
    burst_until[0] = 14 * FRAME + 250;
    wait_symbol(0, 14 * FRAME + 10);
    stall_branch(1, next_symbol[1] + 1);
    fill_cap[0] = 0;
    single_drop[0] = 1;
    while (single_drop[0]) @(checked);
    release_plan_ps[1] = now_ps();
    wait_drained();
    final_checks('{0, 2, 4, 6, 8, 10, 12, 14, 15});
    if (expected_mismatch < 2) fail("the dropped and the repeated symbol did not both count a marker mismatch");
    if (expected_seqgap == 0) fail("no sequence gap was seen while aligned");
    for (int b = 0; b < 4; b++)
      if (b % 2 == 1 ? expected_overflow[b] != 1 : expected_overflow[b] < 2)
        fail($sformatf("branch %0d dropped %0d symbols on overflow", b, expected_overflow[b]));
  endtask

  // Branches that disagree on the tag of a frame: three of four carry the
  // vote, and with no such tag the profile stays.
  task automatic run_votes();
    switch_event_t expected [$];
    default_settings();
    frame_tags = '{0, 1, 2, 3, 4, 5, 6, 0, 2, 5};
    skew = '{0, 3, 6, 9};
    tag_override[3][1] = 2;
    tag_override[2][2] = 5;
    tag_override[0][3] = 6;
    tag_override[1][4] = 5;
    tag_override[2][5] = 6;
    tag_override[3][5] = 6;
    tag_override[1][6] = 7;
    tag_override[3][6] = 7;
    tag_override[0][7] = 1;
    tag_override[3][7] = 1;
    tag_override[1][8] = 3;
    tag_override[2][8] = 4;
    tag_override[3][8] = 6;

    // spread samples reach every rounding position of the gain stage
    spread_samples = 1;
    power_up();
    start_stream();
    program_profiles();
    wait_drained();
    final_checks('{0});
    expected.push_back(switch_event(0, 1, 0, 1));
    expected.push_back(switch_event(1, 2, 0, 0));
    expected.push_back(switch_event(2, 3, 0, 0));
    expected.push_back(switch_event(3, 4, 0, -1));
    expected.push_back(switch_event(4, 5, 0, 0));
    if (switches_seen.size() != expected.size()) fail($sformatf("%0d switches, %0d expected", switches_seen.size(), expected.size()));
    else
      foreach (expected[n])
        if (switches_seen[n].old_profile != expected[n].old_profile || switches_seen[n].new_profile != expected[n].new_profile)
          fail($sformatf("switch %0d: %0d -> %0d, expected %0d -> %0d", n, switches_seen[n].old_profile, switches_seen[n].new_profile,
                         expected[n].old_profile, expected[n].new_profile));
  endtask

  task automatic run_skew();
    default_settings();
    frame_tags = '{1, 1, 4, 4};
    skew = '{0, 64, 128, 192};
    drop_symbol[0] = FRAME + 100;
    power_up();
    start_stream();
    program_profiles();

    // profile 4 at an eighth of its gain, so the updates drive the taps into saturation
    write_register(REG_GAIN + 16 * 4, tx_gain[4] / 8);
    wait_drained();
    final_checks('{0, 2});
    if (expected_timeout != 0 || expected_mismatch != 1) fail("192-symbol skew did not realign cleanly");
  endtask

  function automatic switch_event_t switch_event(int old_profile, int new_profile, bit restored, int shift);
    switch_event_t result;
    result.old_profile = old_profile;
    result.new_profile = new_profile;
    result.restored = restored;
    result.shift = shift;
    return result;
  endfunction

  task automatic run_snapshot_profiles();
    longint        release_ps;
    switch_event_t expected [$];
    bit [31:0]     quarter;
    default_settings();
    frame_tags = '{1, 2, 0, 5, 1, 2, 0, 7};
    skew = '{0, 3, 6, 9};
    tx_shift = '{0, 1, 2, 1, 0, 3, 2, 0};
    power_up();

    // no adaptation in profiles 1 and 2, so the taps that reach profile 2 are exact
    program_profiles();
    write_register(REG_CONTROL, control_word(4'hF, 0));
    start_stream();
    wait_output(2 * FRAME + 10);
    write_register(REG_CONTROL, control_word(4'hF, 1));

    // rst_n in frame 4, so that profile 2 is reached again with no snapshot
    wait_symbol(0, 4 * FRAME + 200);
    rst_n = 0;
    #(grade_ps(100000));
    release_ps = release_time(now_ps() + grade_ps(70000));
    wait_until_ps(release_ps);
    rst_n = 1;
    program_profiles();

    // a tap shift written in profile 0 acts at the next switch, and saturates
    wait_output(6 * FRAME + 10);
    write_register(REG_TAPSHIFT, 5);
    wait_drained();
    final_checks('{0, -1, 5});

    expected.push_back(switch_event(0, 1, 0, 1));
    expected.push_back(switch_event(1, 2, 0, 1));
    expected.push_back(switch_event(2, 0, 0, -2));
    expected.push_back(switch_event(0, 5, 0, 3));
    expected.push_back(switch_event(5, 1, 1, 0));
    expected.push_back(switch_event(0, 2, 0, 2));
    expected.push_back(switch_event(2, 0, 0, -2));
    expected.push_back(switch_event(0, 7, 0, -5));
    if (switches_seen.size() != expected.size()) fail($sformatf("%0d switches, %0d expected", switches_seen.size(), expected.size()));
    else
      foreach (expected[n])
        if (switches_seen[n].old_profile != expected[n].old_profile || switches_seen[n].new_profile != expected[n].new_profile ||
            switches_seen[n].restored != expected[n].restored || (!expected[n].restored && switches_seen[n].shift != expected[n].shift))
          fail($sformatf("switch %0d: %0d -> %0d restored %0d shift %0d, expected %0d -> %0d restored %0d shift %0d", n,
                         switches_seen[n].old_profile, switches_seen[n].new_profile, switches_seen[n].restored, switches_seen[n].shift,
                         expected[n].old_profile, expected[n].new_profile, expected[n].restored, expected[n].shift));

    // profile 2 through profile 1 and straight from profile 0 starts at a quarter
    quarter = 32'(1 << (coef_w - 4));
    if (switches_seen.size() == expected.size()) begin
      for (int memory = 0; memory < 16; memory++) begin
        if (memory_kind[memory] != KIND_BANK) continue;
        if (switches_seen[1].tap0[memory] != quarter || switches_seen[5].tap0[memory] != quarter)
          fail($sformatf("bank %0d: tap 0 enters profile 2 as 0x%08x via profile 1 and 0x%08x from profile 0, expected 0x%08x",
                         memory, switches_seen[1].tap0[memory], switches_seen[5].tap0[memory], quarter));
        if (switches_seen[6].tap0[memory] == 32'(1 << (coef_w - 2)))
          fail($sformatf("bank %0d: profile 0 after rst_n came back with its initial tap 0", memory));
      end
    end
  endtask

  // predicted slot of the set carrying this symbol, while every slot carries a set
  function automatic int predict_slot(int symbol);
    output_t last;
    last = output_log[output_log.size() - 1];
    return int'((last.clock_edge - 20 - slot_origin) / 8) + (symbol - last.first);
  endfunction

  task automatic write_at(int address, int data, longint clock_edge);
    longint taken;
    axi_write(address, data, 4'hF, clock_edge, taken);
    if (taken != clock_edge) fail($sformatf("write to 0x%03x aimed at edge %0d taken at %0d", address, clock_edge, taken));
  endtask

  task automatic run_switch_writes();
    int predicted [$];
    default_settings();
    frame_tags = '{0, 3, 5, 3, 6, 3, 0};
    skew = '{0, 2, 4, 6};
    initial_burst = 96;
    power_up();
    start_stream();
    program_profiles();
    for (int frame = 1; frame < frame_tags.size(); frame++) begin
      int     slot;
      longint commit_edge;
      longint issue_edge;
      wait_output(frame * FRAME - 30);
      slot = predict_slot(frame * FRAME);
      predicted.push_back(slot);
      issue_edge = slot_origin + 8 * slot;
      commit_edge = issue_edge - 8;
      case (frame)
        1: begin
          // tap shift before the commit is used, in the switch slot it is not
          write_at(REG_TAPSHIFT + 16 * 3, 2, axi_edge_from(commit_edge - 2));
          write_at(REG_TAPSHIFT + 16 * 3, 1, axi_edge_from(issue_edge + 4));
        end
        2: begin
          write_at(REG_GAIN + 16 * 5, 300, axi_edge_from(issue_edge + 12));
          write_at(REG_STEP + 16 * 5, 40, axi_edge_from(issue_edge + 20));
        end
        3: begin
          write_at(REG_SLICE + 16 * 3, (3 << 12) | 17, axi_edge_from(issue_edge + 15));
          write_at(REG_CONTROL, control_word(4'hF, 0), axi_edge_from(issue_edge + 23));
        end
        4: begin
          write_at(REG_TAPSHIFT + 16 * 6, 3, axi_edge_from(commit_edge));
          write_at(REG_CONTROL, control_word(4'hF, 1), axi_edge_from(issue_edge + 8));
        end
        5: begin
          write_at(REG_STEP + 16 * 3, 80, axi_edge_from(issue_edge));
          write_at(REG_GAIN + 16 * 3, 200, axi_edge_from(issue_edge + 8));
        end
        default: begin
          write_at(REG_TAPSHIFT + 16 * 0, 5, axi_edge_from(commit_edge - 1));
          write_at(REG_SLICE + 16 * 0, 100, axi_edge_from(issue_edge + 7));
        end
      endcase
    end
    wait_drained();
    final_checks('{0});
    if (switch_slots.size() != predicted.size()) fail("switch count differs from the plan");
    else foreach (predicted[n]) if (switch_slots[n] != predicted[n])
      fail($sformatf("switch %0d came in slot %0d, planned for slot %0d with every buffer holding data", n, switch_slots[n], predicted[n]));
  endtask

  task automatic run_registers();
    longint write_edge;
    longint read_edge;
    longint clock_edge;
    int     data;
    longint reads_edge [$];
    int     reads_value [$];
    int     addresses [$];
    default_settings();
    frame_tags = '{0, 1};
    skew = '{0, 1, 2, 3};
    initial_burst = 96;
    power_up(1);

    // requests offered while the core is in reset wait for its end
    background_write(REG_GAIN, 32'h155);
    background_read(REG_ID);
    #(grade_ps(300000));
    wait_until_ps(release_time(now_ps() + grade_ps(1000)));
    rst_n = 1;
    while (!(background_write_done && background_read_done)) @(checked);
    write_edge = background_write_edge;
    read_edge = background_read_edge;
    data = background_read_data;
    if (write_edge != core_reset_edge + 4 || read_edge != core_reset_edge + 4)
      fail($sformatf("AXI write and read offered in reset taken at edges %0d and %0d, the second clk_axi edge after the core reset is %0d",
                     write_edge, read_edge, core_reset_edge + 4));
    if (data != 32'h5344_4301) fail($sformatf("ID reads 0x%08x", data));

    // reset values and unmapped addresses
    addresses = '{REG_ID, REG_CONTROL, 12'h00C, 12'h044, 12'h048, 12'h0FC, 12'h180, 12'h800, 12'hFFC};
    for (int address = REG_MISMATCH; address <= REG_SETS; address += 4) addresses.push_back(address);
    for (int address = REG_GAIN; address < REG_GAIN + 128; address += 4) addresses.push_back(address);
    foreach (addresses[n]) check_register(addresses[n], shadow[addresses[n] / 4] | (addresses[n] == REG_ID ? 32'h5344_4301 : 0), "reset value");
    repeat (40) @(negedge clk_core);
    check_register(REG_STATUS, 32'h2, "STATUS after bank initialization");

    // byte strobes, fields, read-only and unmapped writes
    axi_write(REG_GAIN + 16, 32'hFFFF_FFFF, 4'b0001, -1, clock_edge);
    check_register(REG_GAIN + 16, shadow[(REG_GAIN + 16) / 4], "GAIN1 after a low-byte write");
    axi_write(REG_GAIN + 16, 32'h0000_0A00, 4'b0010, -1, clock_edge);
    check_register(REG_GAIN + 16, shadow[(REG_GAIN + 16) / 4], "GAIN1 after a second-byte write");
    axi_write(REG_GAIN + 16, 32'h0000_0000, 4'b0000, -1, clock_edge);
    check_register(REG_GAIN + 16, shadow[(REG_GAIN + 16) / 4], "GAIN1 after a write without strobes");
    axi_write(REG_SLICE + 32, 32'hFFFF_FFFF, 4'b0010, -1, clock_edge);
    check_register(REG_SLICE + 32, shadow[(REG_SLICE + 32) / 4], "SLICE2 after a second-byte write");
    axi_write(REG_SLICE + 48, 32'h0000_30AB, 4'b0001, -1, clock_edge);
    check_register(REG_SLICE + 48, shadow[(REG_SLICE + 48) / 4], "SLICE3 after a low-byte write");
    axi_write(REG_STEP + 48, 32'hFFFF_FF77, 4'b1110, -1, clock_edge);
    check_register(REG_STEP + 48, shadow[(REG_STEP + 48) / 4], "STEP3 after a write without the low byte");
    axi_write(REG_TAPSHIFT + 48, 32'hFFFF_FF05, 4'b1110, -1, clock_edge);
    check_register(REG_TAPSHIFT + 48, shadow[(REG_TAPSHIFT + 48) / 4], "TAPSHIFT3 after a write without the low byte");
    // every bit of the profile registers, both ways
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int address = REG_GAIN; address < REG_GAIN + 128; address += 4)
        axi_write(address, (pattern == 0 ? 32'h5555_5555 : 32'hAAAA_AAAA) ^ (address >> 4), 4'hF, -1, clock_edge);
      for (int address = REG_GAIN; address < REG_GAIN + 128; address += 4)
        check_register(address, shadow[address / 4], "profile register pattern");
    end

    foreach (addresses[n]) begin
      if (addresses[n] == REG_GAIN) continue;
      axi_write(addresses[n], 32'hFFFF_FFFF, 4'hF, -1, clock_edge);
    end
    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, -1, clock_edge);
    foreach (addresses[n]) check_register(addresses[n], shadow[addresses[n] / 4] | (addresses[n] == REG_ID ? 32'h5344_4301 : 0), "after writing ones");
    check_register(REG_STATUS, 32'h2, "STATUS after writing ones");

    // beats that arrive apart
    axi_write(REG_STEP + 16 * 6, 32'h5A, 4'hF, -1, clock_edge, 3);
    check_register(REG_STEP + 16 * 6, 32'h5A, "STEP6 with the data beat three edges after the address");
    axi_write(REG_STEP + 16 * 7, 32'hA5, 4'b0001, -1, clock_edge, -2);
    check_register(REG_STEP + 16 * 7, 32'hA5, "STEP7 with the address beat two edges after the data");

    // Only a data beat that waits for its address is taken from the slave's
    // hold register, so every field bit of profile 7 is written that way, as
    // 0 and as 1.
    for (int pattern = 0; pattern < 2; pattern++)
      for (int address = REG_GAIN + 16 * 7; address < REG_GAIN + 16 * 8; address += 4) begin
        axi_write(address, pattern == 0 ? 32'h5555_5555 : 32'hAAAA_AAAA, 4'hF, -1, clock_edge, -1);
        check_register(address, shadow[address / 4], "profile 7 with the address beat an edge after the data");
      end

    // address bits 1 and 0 are ignored
    axi_write(REG_STEP + 3, 32'h42, 4'hF, -1, clock_edge);
    check_register(REG_STEP + 1, 32'h42, "STEP0 through unaligned addresses");
    write_register(REG_CONTROL, control_word(4'hF, 1));

    // read and write of one register at one clock_edge
    clock_edge = axi_edge_from(core_edge + 12);
    background_write(REG_GAIN + 64, 32'h0AB, 4'hF, clock_edge);
    axi_read(REG_GAIN + 64, data, clock_edge, read_edge);
    while (!background_write_done) @(checked);
    if (background_write_edge != clock_edge) fail("same-edge write missed its edge");
    if (read_edge != clock_edge) fail("same-edge read missed its edge");
    if (data != 32'hFFF) fail($sformatf("read at the write edge gives 0x%03x, the old value 0xfff expected", data));
    check_register(REG_GAIN + 64, 32'h0AB, "GAIN4 after the same-edge write");

    // a response that waits holds bvalid and rvalid
    bready_policy = 0;
    background_write(REG_GAIN + 80, 32'h0CD);
    repeat (20) begin
      @(negedge clk_core);
      if (write_state == CHANNEL_RESPONSE && s_axi_bvalid !== 1'b1 && pre_bvalid) fail("bvalid fell before bready");
    end
    bready_policy = 1;
    while (!background_write_done) @(checked);
    rready_policy = 0;
    background_read(REG_GAIN + 80);
    repeat (20) @(negedge clk_core);
    rready_policy = 1;
    while (!background_read_done) @(checked);
    if (background_read_data != 32'h0CD) fail("GAIN5 read back wrong");

    // restore the profile registers and run traffic for the counter reads
    program_profiles();
    write_register(REG_GAIN + 64, tx_gain[4]);
    start_stream();
    while (output_log.size() <= 20) @(checked);
    for (int n = 0; n < 24; n++) begin
      axi_read(REG_SETS, data, axi_edge_from(core_edge + 3 + 2 * (n % 4)), read_edge);
      reads_edge.push_back(read_edge);
      reads_value.push_back(data);
    end
    wait_drained();
    final_checks('{0});

    // a counter read at the clock_edge where it counts returns the value before the count
    foreach (reads_edge[n]) begin
      int issued;
      issued = 0;
      foreach (output_log[m]) if (output_log[m].clock_edge - 20 < reads_edge[n]) issued++;
      if (reads_value[n] != issued) fail($sformatf("SETS read at edge %0d gives %0d, %0d sets issued before that edge", reads_edge[n], reads_value[n], issued));
    end
  endtask

  // TIMEOUT up to its limit: branch 3 stays in reset, and the other three send
  // a marker with every symbol at every bclk edge, so each of their readers
  // releases one held marker per symbol once 200 entries wait behind it.
  task automatic run_counters();
    longint    reads_edge [$];
    int        reads_value [$];
    longint    clock_edge;
    int        data;
    int        status;
    bit [3:0]  expected;
    int        last_value;
    default_settings();
    frame_tags = '{0};
    for (int frame = 1; frame < 58; frame++) frame_tags.push_back(0);
    skew = '{0, 1, 2, 3};
    all_markers = 1;
    power_up();
    start_stream();
    program_profiles();

    // aligned on the first markers, then branch 3 goes into reset for good
    wait_output(40);
    rst_b_n[3] = 0;
    stall_branch(3, next_symbol[3] + 1);
    for (int b = 0; b < 3; b++) begin
      burst_from[b] = next_symbol[b] + 1;
      burst_until[b] = total_symbols;
    end

    // TIMEOUT while it counts
    while (next_symbol[0] < total_symbols || next_symbol[1] < total_symbols || next_symbol[2] < total_symbols) begin
      #(grade_ps(23.0e6));
      axi_read(REG_TIMEOUT, data, -1, clock_edge);
      reads_edge.push_back(clock_edge);
      reads_value.push_back(data);
    end
    repeat (600) @(negedge clk_core);
    axi_read(REG_STATUS, status, -1, clock_edge);
    expected = expected_holding(clock_edge, 3);
    if (status[1:0] != 2'b10 || status[19:16] != 4'b1000 || status[23:20] != expected)
      fail($sformatf("STATUS 0x%08x with branch 3 in reset, markers held 0x%0x expected", status, expected));
    final_checks('{0}, 0, 0);

    // A release counts within four edges of the fetch that replaces the
    // marker, and the counter then stops at 0xFFFF.
    note($sformatf("%0d markers released, %0d TIMEOUT reads", expected_timeout, reads_edge.size()));
    if (expected_timeout < 16'hFFFF + 1000) fail($sformatf("only %0d markers released, the counter limit is not passed", expected_timeout));
    last_value = 0;
    foreach (reads_edge[n]) begin
      int low;
      int high;
      low = 0;
      high = 0;
      foreach (timeout_edges[m]) begin
        if (timeout_edges[m] <= reads_edge[n] - 4) low++;
        if (timeout_edges[m] < reads_edge[n]) high++;
      end
      low = counter_value(low);
      high = counter_value(high);
      if (reads_value[n] < low || reads_value[n] > high || reads_value[n] < last_value)
        fail($sformatf("TIMEOUT read at edge %0d gives %0d, %0d to %0d markers released before", reads_edge[n], reads_value[n], low, high));
      last_value = reads_value[n];
    end
    if (last_value != 16'hFFFF) fail($sformatf("TIMEOUT ends at %0d, not at its limit", last_value));
  endtask

  // BRANCH ENABLE RUNS
  // Each run starts from rst_n with settings of its own, so that the
  // branch_enable run takes them all in turn.

  task automatic write_enables(int enables, output longint taken_edge, input longint at_edge = -1, input int strobe = 4'h1);
    axi_write(REG_CONTROL, control_word(enables, shadow[REG_CONTROL / 4] & 1), strobe, at_edge, taken_edge);
  endtask

  task automatic set_enables(int enables);
    longint taken;
    write_enables(enables, taken);
    note($sformatf("BRANCH_EN 0x%0x written at edge %0d", enables, taken));
  endtask

  // until the deskew's heads reach this symbol, a little ahead of the outputs
  task automatic wait_sum(int symbol);
    wait_output(symbol - 4);
  endtask

  typedef struct {
    int branch;
    int symbol;
  } expected_join_t;

  function automatic expected_join_t join_of(int branch, int symbol);
    expected_join_t result;
    result.branch = branch;
    result.symbol = symbol;
    return result;
  endfunction

  function automatic void check_joins(expected_join_t expected [$]);
    if (joins.size() != expected.size()) begin
      fail($sformatf("%0d joins, %0d expected", joins.size(), expected.size()));
      return;
    end
    foreach (expected[n])
      if (joins[n].branch != expected[n].branch || joins[n].symbol != expected[n].symbol)
        fail($sformatf("join %0d: branch %0d at symbol %0d, expected branch %0d at symbol %0d", n, joins[n].branch, joins[n].symbol,
                       expected[n].branch, expected[n].symbol));
  endfunction

  function automatic void check_gave_up(int expected [$]);
    string seen;
    seen = "";
    foreach (gave_up[n]) seen = {seen, $sformatf(" %0d", gave_up[n])};
    if (gave_up.size() != expected.size()) fail($sformatf("branches given up at a join:%s, %0d expected", seen, expected.size()));
    else foreach (expected[n]) if (gave_up[n] != expected[n]) fail($sformatf("branches given up at a join:%s", seen));
  endfunction

  // every symbol reaches the output once with its tag, but for those lost on purpose
  function automatic void check_stream(int expected_lost, bit tags = 1);
    int lost;
    int repeated;
    int tag_errors;
    int wrong;
    score_stream(lost, repeated, tag_errors, wrong);
    note($sformatf("stream: %0d lost, %0d repeated, %0d mistagged", lost, repeated, tag_errors));
    if (lost != expected_lost || repeated != 0 || (tags && tag_errors != 0))
      fail($sformatf("%0d symbols lost (%0d expected), %0d repeated, %0d mistagged", lost, expected_lost, repeated, tag_errors));
  endfunction

  task automatic run_disable_traffic();
    default_settings();
    frame_tags = '{0, 1, 1, 2, 3};
    skew = '{0, 3, 6, 9};
    power_up();
    start_stream();
    program_profiles();

    // disabled in mid-frame, then held in reset with its valid low
    wait_sum(FRAME + 150);
    set_enables(4'b1011);
    wait_sum(2 * FRAME + 100);
    rst_b_n[2] = 0;
    silent_from[2] = next_symbol[2];
    silent_until[2] = total_symbols;
    wait_drained();
    final_checks('{0});
    check_stream(0);
    check_register(REG_CONTROL, control_word(4'b1011, 1), "CONTROL after the disable");
  endtask

  // Branch 3 leaves the sum and takes its new lag while disabled. Lagging, it
  // is enabled once past its own marker of frame 0, more than 200 entries
  // before the next, so the sum waits for it at frame 1 and it joins there.
  // With no lag its clock runs a little ahead of the others. Leading by 192,
  // it is enabled before its marker of frame 2 and joins there, or enabled
  // late, after that marker went by, it is passed over with no wait and joins
  // at frame 3.
  task automatic run_rejoin(int lag, bit late = 0);
    expected_join_t expected [$];
    default_settings();
    case (lag)
      0: frame_tags = '{0, 1, 0, 1, 0};
      100: frame_tags = '{0, 1, 2, 2, 0};
      192: frame_tags = '{0, 1, 1, 1, 1};
      default: frame_tags = '{0, 1, 2, 3, 4};
    endcase
    skew = '{0, 0, 0, 0};
    ppm = '{0, 0, 0, 0};
    phase_ps[3] = 500;
    power_up();
    start_stream();
    program_profiles();
    wait_sum(100);
    set_enables(4'b0111);
    skew[3] = lag;
    wait_sum(lag >= 0 ? lag + 160 : FRAME + (late ? 300 : 100));
    set_enables(4'hF);
    expected.push_back(join_of(3, lag >= 0 ? FRAME : (late ? 3 : 2) * FRAME));

    // a short absence, whose join slot writes back a nonzero update
    if (lag == 0) begin
      wait_sum(2 * FRAME - 7);
      set_enables(4'b0111);
      set_enables(4'hF);
      expected.push_back(join_of(3, 2 * FRAME));
    end
    wait_drained();
    final_checks('{0});
    check_joins(expected);
    check_gave_up('{});
    check_stream(0);
    if (expected_timeout != 0) fail($sformatf("%0d time-outs, none expected", expected_timeout));
    if (zero_tap_checks == 0) fail("no join slot wrote zero taps");
  endtask

  // Branch 3 lags by 150 or 192 and is enabled just after the sum's marker
  // set of frame 1, before its own marker of that frame. It holds that
  // marker, which the sum has passed, and releases it at 200 entries with a
  // time-out. At frame 2 its pops alone are still below 200 while its
  // backlog drains, but its marker lies more than 200 entries back, so the
  // sum waits for it and it joins there.
  task automatic run_late_marker(int lag, int after);
    default_settings();
    frame_tags = '{0, 1, 2, 2, 0, 1};
    skew = '{0, 0, 0, 0};
    ppm = '{0, 0, 0, 0};
    phase_ps[3] = 500;
    power_up();
    start_stream();
    program_profiles();
    wait_sum(100);
    set_enables(4'b0111);
    skew[3] = lag;
    wait_sum(FRAME + after);
    set_enables(4'hF);
    wait_drained();
    final_checks('{0});
    check_joins('{join_of(3, 2 * FRAME)});
    check_gave_up('{});
    check_stream(0);
    if (expected_timeout != 1) fail($sformatf("%0d time-outs, 1 expected", expected_timeout));
    check_register(REG_CONTROL, control_word(4'hF, 1), "CONTROL after the join");
  endtask

  // Branch 0 sends no marker. Enabled in frame 1, it makes the sum wait at
  // the marker of frame 2 and is given up there.
  task automatic run_no_marker();
    default_settings();
    frame_tags = '{0, 1, 1, 2, 2};
    skew = '{0, 0, 0, 0};
    start_enables = 4'b1110;
    unmarked_from[0] = 0;
    unmarked_until[0] = frame_tags.size() * FRAME;
    power_up();
    start_stream();
    program_profiles();
    wait_sum(FRAME + 100);
    set_enables(4'hF);
    wait_drained();
    final_checks('{0});
    check_joins('{});
    check_gave_up('{0});
    check_stream(0);
    if (expected_timeout != 1) fail($sformatf("%0d time-outs, 1 expected", expected_timeout));
    for (int b = 0; b < 4; b++) if (expected_overflow[b] != 0) fail($sformatf("branch %0d overflowed", b));
    check_register(REG_CONTROL, control_word(4'b1110, 1), "CONTROL after the time-out");
  endtask

  // Branch 0 alone in the sum waits at its marker of frame 2 for branch 1,
  // which lags by 150 symbols, and is disabled while it waits. Branch 1
  // aligns alone at frame 2 and, stale in a set of stale lanes only, reads
  // the initialization taps there.
  task automatic run_last_in_sum();
    int realigned;
    default_settings();
    frame_tags = '{0, 1, 2, 3};
    skew = '{0, 150, 0, 0};
    start_enables = 4'b0001;
    power_up();
    start_stream();
    program_profiles();
    wait_sum(FRAME + 250);
    set_enables(4'b0011);
    wait_output(2 * FRAME - 1);
    #(grade_ps(3.0e6));
    if (output_log[output_log.size() - 1].first != 2 * FRAME - 1) fail("the sum did not wait at its marker for the joiner");
    set_enables(4'b0010);
    wait_drained();
    final_checks('{0, 2});
    check_joins('{});
    check_gave_up('{});
    check_stream(0);
    realigned = 0;
    foreach (output_log[n])
      if (output_log[n].first == 2 * FRAME) begin
        realigned = 1;
        if (output_log[n].members != 4'b0010) fail($sformatf("set of symbol %0d has the sum 0x%0x, branch 1 alone expected", 2 * FRAME,
                                                             output_log[n].members));
      end
    if (!realigned) fail("no realignment on the joiner");
    if (expected_timeout != 0) fail($sformatf("%0d time-outs, none expected", expected_timeout));
    if (zero_tap_checks != 1) fail($sformatf("%0d slots with zero taps checked, 1 expected", zero_tap_checks));
  endtask

  // unfetched entries that the bench has seen written into EB b
  function automatic int buffered(int branch);
    return entries[branch].size() - (last_fetched[branch] + 1);
  endfunction

  // Branch 1 runs ahead until its buffer is near full and is disabled there.
  // Its reader then drains it one entry at a time.
  task automatic run_near_full();
    longint disable_edge;
    longint last_fetch;
    int     closest;
    default_settings();
    frame_tags = '{0, 1, 1, 2};
    skew = '{0, 2, 4, 6};
    power_up();
    start_stream();
    program_profiles();
    wait_sum(FRAME / 2);
    fill_cap[1] = 244;
    burst_from[1] = next_symbol[1];
    burst_until[1] = total_symbols;
    while (buffered(1) < 240 && !expired()) @(checked);
    note($sformatf("EB 1 holds %0d entries at the disable", buffered(1)));
    write_enables(4'b1101, disable_edge);
    burst_until[1] = next_symbol[1];
    fill_cap[1] = 0;
    wait_drained();
    final_checks('{0});
    check_stream(0);
    for (int b = 0; b < 4; b++) if (expected_overflow[b] != 0) fail($sformatf("branch %0d dropped %0d symbols", b, expected_overflow[b]));
    if (gray_checks == 0) fail("no Gray pointer step was checked");

    // the disabled reader drains one entry per fetch, at most one every three cycles
    last_fetch = -1;
    closest = 1000;
    foreach (entries[1][n]) begin
      if (entries[1][n].fetch_edge <= disable_edge) continue;
      if (last_fetch >= 0 && entries[1][n].fetch_edge - last_fetch < closest) closest = int'(entries[1][n].fetch_edge - last_fetch);
      last_fetch = entries[1][n].fetch_edge;
    end
    note($sformatf("disabled reader 1: closest fetches %0d cycles apart, %0d Gray steps checked", closest, gray_checks));
    if (closest < 3) fail($sformatf("disabled reader fetched twice in %0d cycles", closest));
    if (last_fetched[1] != entries[1].size() - 1)
      fail($sformatf("disabled reader 1 left %0d of %0d entries unread", entries[1].size() - 1 - last_fetched[1], entries[1].size()));
  endtask

  // Branch 2 is enabled while held in reset. Released in time, it joins at
  // the next marker. Held past the marker, it is passed over there with no
  // wait, and joins at the one after.
  task automatic run_enable_in_reset();
    default_settings();
    frame_tags = '{0, 1, 2, 3, 4};
    skew = '{0, 3, 6, 9};
    power_up();
    start_stream();
    program_profiles();
    for (int round = 0; round < 2; round++) begin
      int frame;
      frame = 2 * round;
      wait_sum(frame * FRAME + 200);
      set_enables(4'b1011);
      rst_b_n[2] = 0;
      silent_from[2] = next_symbol[2];
      silent_until[2] = total_symbols;
      wait_sum(frame * FRAME + 300);
      set_enables(4'hF);
      wait_sum(round == 0 ? frame * FRAME + 340 : (frame + 1) * FRAME + 250);
      rst_b_n[2] = 1;
      silent_until[2] = next_symbol[2];
    end
    wait_drained();
    final_checks('{0});
    check_joins('{join_of(2, FRAME), join_of(2, 4 * FRAME)});
    check_gave_up('{});
    check_stream(0);
    if (expected_timeout != 0) fail($sformatf("%0d time-outs, none expected", expected_timeout));
    check_register(REG_CONTROL, control_word(4'hF, 1), "CONTROL at the end");
  endtask

  // The vote over three, two and one branches, and over four again once
  // the others join.
  task automatic run_sum_votes();
    switch_event_t expected [$];
    default_settings();
    frame_tags = '{0, 1, 1, 2, 2, 6, 6, 7};
    skew = '{0, 3, 6, 9};
    tag_override[0][1] = 5;
    tag_override[3][1] = 2;
    tag_override[1][2] = 3;
    tag_override[2][2] = 4;
    tag_override[3][2] = 5;
    tag_override[2][4] = 4;
    tag_override[3][4] = 3;
    tag_override[0][6] = 7;
    tag_override[1][6] = 7;
    tag_override[2][6] = 5;
    tag_override[3][6] = 5;
    tag_override[3][7] = 5;

    // branch 3, the latest, stays, so that the others hold their markers when it joins them
    power_up();
    start_stream();
    program_profiles();
    wait_sum(100);
    set_enables(4'b1110);
    wait_sum(2 * FRAME + 100);
    set_enables(4'b1100);
    wait_sum(4 * FRAME + 100);
    set_enables(4'b1000);
    wait_sum(5 * FRAME + 100);
    set_enables(4'hF);
    wait_drained();
    final_checks('{0});
    check_joins('{join_of(0, 6 * FRAME), join_of(1, 6 * FRAME), join_of(2, 6 * FRAME)});
    check_stream(0, 0);
    expected.push_back(switch_event(0, 1, 0, 0));
    expected.push_back(switch_event(1, 2, 0, 0));
    expected.push_back(switch_event(2, 6, 0, 0));
    expected.push_back(switch_event(6, 7, 0, 0));
    if (switches_seen.size() != expected.size()) fail($sformatf("%0d switches, %0d expected", switches_seen.size(), expected.size()));
    else
      foreach (expected[n])
        if (switches_seen[n].old_profile != expected[n].old_profile || switches_seen[n].new_profile != expected[n].new_profile)
          fail($sformatf("switch %0d: %0d -> %0d, expected %0d -> %0d", n, switches_seen[n].old_profile, switches_seen[n].new_profile,
                         expected[n].old_profile, expected[n].new_profile));
  endtask

  // No branch enabled: alignment drops and every reader drains, until all
  // are enabled again and align at their next common marker.
  task automatic run_all_disabled();
    int before_drop;
    int status;
    longint clock_edge;
    default_settings();
    frame_tags = '{0, 1, 1, 2, 2};
    skew = '{0, 3, 6, 9};
    power_up();
    start_stream();
    program_profiles();
    wait_sum(FRAME + 100);
    set_enables(4'b0000);
    #(grade_ps(5.0e6));
    axi_read(REG_STATUS, status, -1, clock_edge);
    if (status[0] != 0 || status[27:24] != 0 || status[23:20] != 0)
      fail($sformatf("STATUS 0x%08x with no branch enabled: not aligned, no sum and no marker held expected", status));
    wait_symbol(0, 2 * FRAME + 200);
    set_enables(4'hF);
    wait_drained();
    final_checks('{0, 3});
    before_drop = 0;
    foreach (output_log[n]) if (output_log[n].first < 3 * FRAME) before_drop++;
    check_stream(3 * FRAME - before_drop);
    for (int b = 0; b < 4; b++) if (expected_overflow[b] != 0) fail($sformatf("branch %0d dropped %0d symbols", b, expected_overflow[b]));
    if (expected_timeout != 0) fail($sformatf("%0d time-outs with every branch disabled", expected_timeout));
  endtask

  // commit edge of a marker set, from the fetch that follows it on a member
  task automatic wait_commit(int branch, int symbol, output longint commit_edge);
    int entry;
    commit_edge = -1;
    entry = -1;
    while (commit_edge < 0 && !expired()) begin
      @(checked);
      if (entry < 0 && entries[branch].size() > 0 && entries[branch][entries[branch].size() - 1].symbol > symbol)
        for (int n = entries[branch].size() - 1; n >= 0 && entry < 0; n--)
          if (entries[branch][n].symbol == symbol + 1) entry = n;
      if (entry >= 0) commit_edge = entries[branch][entry].fetch_edge;
    end
    if (commit_edge >= 0 && (commit_edge - slot_origin) % 8 != 0)
      fail($sformatf("fetch after symbol %0d of branch %0d at edge %0d, off the slot grid", symbol, branch, commit_edge));
  endtask

  task automatic enables_at(int enables, longint clock_edge, string what);
    longint taken;
    write_enables(enables, taken, clock_edge);
    note($sformatf("BRANCH_EN 0x%0x %s, at edge %0d", enables, what, taken));
    if (taken != clock_edge) fail($sformatf("BRANCH_EN write aimed at edge %0d taken at %0d", clock_edge, taken));
  endtask

  // Enable writes in the slot of a switch commit (S-1) and in the switch slot
  // (S). A write takes effect at the first decision edge after it, which the
  // votes of frames 1 and 5 tell apart.
  task automatic run_switch_slot();
    switch_event_t expected [$];
    longint        commit_edge;
    default_settings();
    frame_tags = '{0, 1, 2, 3, 4, 4, 0, 0};
    skew = '{0, 2, 4, 6};
    initial_burst = 96;
    tag_override[2][1] = 5;
    tag_override[3][1] = 5;
    tag_override[1][2] = 6;
    tag_override[2][2] = 6;
    tag_override[0][5] = 5;
    tag_override[1][5] = 5;
    tag_override[2][5] = 7;
    tag_override[3][5] = 7;
    power_up();
    start_stream();
    program_profiles();

    // frame 1: branch 3 disabled two edges before the commit, so the switch set votes over three
    wait_output(FRAME - 30);
    commit_edge = slot_origin + 8 * predict_slot(FRAME) - 8;
    enables_at(4'b0111, commit_edge - 2, "before the commit of frame 1");

    // frame 2: branch 3 enabled at the commit edge, in slot S-1, so it joins at frame 3
    wait_output(2 * FRAME - 30);
    commit_edge = slot_origin + 8 * predict_slot(2 * FRAME) - 8;
    enables_at(4'hF, commit_edge, "at the commit of frame 2");

    // frames 3 and 4: branch 0 disabled and enabled in the switch slot
    wait_commit(1, 3 * FRAME, commit_edge);
    enables_at(4'b1110, commit_edge + 10, "in the switch slot of frame 3");
    wait_commit(1, 4 * FRAME, commit_edge);
    enables_at(4'hF, commit_edge + 12, "in the switch slot of frame 4");

    // frame 5: branch 1 disabled in slot S-1, so it still votes in the switch set
    wait_output(5 * FRAME - 30);
    commit_edge = slot_origin + 8 * predict_slot(5 * FRAME) - 8;
    enables_at(4'b1101, commit_edge + 4, "in slot S-1 of frame 5");

    // frame 6: branch 1 enabled in slot S-1 joins at frame 7
    wait_output(6 * FRAME - 30);
    commit_edge = slot_origin + 8 * predict_slot(6 * FRAME) - 8;
    enables_at(4'hF, commit_edge + 2, "in slot S-1 of frame 6");
    wait_drained();
    final_checks('{0});
    check_joins('{join_of(3, 3 * FRAME), join_of(0, 5 * FRAME), join_of(1, 7 * FRAME)});
    check_stream(0, 0);
    expected.push_back(switch_event(0, 1, 0, 0));
    expected.push_back(switch_event(1, 6, 0, 0));
    expected.push_back(switch_event(6, 3, 0, 0));
    expected.push_back(switch_event(3, 4, 0, 0));
    expected.push_back(switch_event(4, 0, 0, 0));
    if (switches_seen.size() != expected.size()) fail($sformatf("%0d switches, %0d expected", switches_seen.size(), expected.size()));
    else
      foreach (expected[n])
        if (switches_seen[n].old_profile != expected[n].old_profile || switches_seen[n].new_profile != expected[n].new_profile)
          fail($sformatf("switch %0d: %0d -> %0d, expected %0d -> %0d", n, switches_seen[n].old_profile, switches_seen[n].new_profile,
                         expected[n].old_profile, expected[n].new_profile));
  endtask

  // next rising edge of bclk b after this time
  function automatic longint bclk_edge_after(int branch, longint time_ps);
    longint edge_ps;
    edge_ps = bclk_edge_ps[branch];
    while (edge_ps <= time_ps) edge_ps += bclk_period_ps[branch];
    return edge_ps;
  endfunction

  // JOINER DECISIONS
  // Each decision is read back from the buffer traffic: the first decision
  // edge at which every branch of the sum held its marker head, the distance
  // of the joiner there, and the edge at which the set was committed.

  typedef struct {
    longint   first_edge;
    longint   commit_edge;
    bit [3:0] sum;
    bit [3:0] joined;
  } marker_set_t;

  function automatic longint grid_edge_from(longint clock_edge);
    longint result;
    result = clock_edge;
    while ((result - slot_origin) % 8 != 0) result++;
    return result;
  endfunction

  function automatic marker_set_t marker_set_of(int symbol);
    marker_set_t set;
    set.first_edge = -1;
    set.commit_edge = -1;
    set.sum = 0;
    set.joined = 0;
    foreach (output_log[n]) begin
      longint ready;
      if (output_log[n].first != symbol || output_log[n].members == 0) continue;
      set.commit_edge = output_log[n].clock_edge - 28;
      set.joined = output_log[n].joined;
      set.sum = output_log[n].members & ~output_log[n].joined;
      ready = -1;
      for (int b = 0; b < 4; b++)
        if (set.sum[b] && entries[b][output_log[n].entry[b]].fetch_edge + 3 > ready) ready = entries[b][output_log[n].entry[b]].fetch_edge + 3;
      set.first_edge = grid_edge_from(ready);
    end
    return set;
  endfunction

  // EB entries that the deskew counts in slot cycle 6 before a decision edge:
  // written three edges ahead of that cycle, and not yet read
  function automatic int occupancy_in_cycle6(int branch, longint decision_edge);
    int count;
    count = 0;
    for (int n = entries[branch].size() - 1; n >= 0; n--) begin
      if (entries[branch][n].fetch_edge >= 0 && entries[branch][n].fetch_edge <= decision_edge - 2) break;
      if (entries[branch][n].write_ps < time_of_edge(decision_edge - 4)) count++;
    end
    return count;
  endfunction

  // The distance of written_since_marker, taken from the fetch edge that
  // every entry keeps, so that it can be read after the run. The fetch
  // record that written_since_marker reads keeps only the last 64.
  function automatic int distance_at(int branch, longint decision_edge);
    longint cycle6;
    int     last;
    int     marker;
    bit     last_popped;
    int     count;
    cycle6 = decision_edge - 2;
    last = -1;
    for (int n = entries[branch].size() - 1; n >= 0 && last < 0; n--)
      if (entries[branch][n].fetch_edge >= 0 && entries[branch][n].fetch_edge <= cycle6) last = n;
    if (last < 0) return 200;
    last_popped = entries[branch][last].fetch_edge + 3 <= cycle6 &&
                  !(entries[branch][last].sof && enabled_throughout(branch, entries[branch][last].fetch_edge, cycle6));
    marker = -1;
    for (int n = last_popped ? last : last - 1; n >= 0 && marker < 0; n--)
      if (entries[branch][n].sof) marker = n;
    if (marker < 0 || branch_reset_edge[branch] >= entries[branch][marker].fetch_edge) return 200;
    count = last - marker - (last_popped ? 0 : 1);
    for (int n = last + 1; n < entries[branch].size() && entries[branch][n].write_ps < time_of_edge(cycle6 - 2); n++) count++;
    return count;
  endfunction

  function automatic int fullest_member(bit [3:0] sum, longint decision_edge);
    int largest;
    largest = -1;
    for (int b = 0; b < 4; b++)
      if (sum[b] && occupancy_in_cycle6(b, decision_edge) > largest) largest = occupancy_in_cycle6(b, decision_edge);
    return largest;
  endfunction

  // A joiner's decision at the marker set of a symbol, with its distance at
  // the set's first decision edge. A distance below zero asks for 200 or
  // more.
  localparam int PASSED = 0;        // no wait, not in the set
  localparam int JOINED = 1;        // in the set, committed once both it and the sum hold their markers
  localparam int WAITED = 2;        // joined, and the set waited for it
  localparam int GIVEN_UP = 3;      // the set waited, and went without it

  function automatic marker_set_t check_decision(int symbol, int branch, int distance, int outcome);
    marker_set_t set;
    int          seen;
    longint      ready;
    set = marker_set_of(symbol);
    if (set.commit_edge < 0) begin
      fail($sformatf("no marker set of symbol %0d", symbol));
      return set;
    end
    seen = distance_at(branch, set.first_edge);
    note($sformatf("marker set of symbol %0d: sum 0x%0x ready at edge %0d, committed at %0d after %0d slots; branch %0d distance %0d, %s",
                   symbol, set.sum, set.first_edge, set.commit_edge, (set.commit_edge - set.first_edge) / 8, branch, seen,
                   set.joined[branch] ? "joins" : "left out"));
    if (distance >= 0 && seen != distance)
      fail($sformatf("branch %0d at the marker set of symbol %0d: distance %0d at edge %0d, %0d intended", branch, symbol, seen,
                     set.first_edge, distance));
    if (distance < 0 && seen < 200)
      fail($sformatf("branch %0d at the marker set of symbol %0d: distance %0d, 200 or more intended", branch, symbol, seen));
    if (outcome == PASSED || outcome == GIVEN_UP) begin
      if (set.joined[branch]) fail($sformatf("branch %0d joins at symbol %0d", branch, symbol));
      if (outcome == PASSED && set.commit_edge != set.first_edge)
        fail($sformatf("marker set of symbol %0d waited %0d slots for branch %0d", symbol, (set.commit_edge - set.first_edge) / 8, branch));
      if (outcome == GIVEN_UP && set.commit_edge == set.first_edge)
        fail($sformatf("marker set of symbol %0d did not wait for branch %0d", symbol, branch));
      return set;
    end
    if (!set.joined[branch]) begin
      fail($sformatf("branch %0d does not join at symbol %0d", branch, symbol));
      return set;
    end
    ready = grid_edge_from(fetch_edge_of(branch, symbol) + 3);
    if (outcome == WAITED && ready <= set.first_edge)
      fail($sformatf("branch %0d held its marker of symbol %0d from edge %0d, before the sum's from %0d", branch, symbol, ready, set.first_edge));
    if (set.commit_edge != (ready > set.first_edge ? ready : set.first_edge))
      fail($sformatf("marker set of symbol %0d committed at edge %0d, the sum held its markers from edge %0d and branch %0d from %0d", symbol,
                     set.commit_edge, set.first_edge, branch, ready));
    return set;
  endfunction

  // First core edge after a time, or -1 within 600 ps of a core edge, where
  // the order of the two is a race.
  function automatic longint edge_after_clear(longint time_ps);
    longint phase;
    phase = (time_ps - core_first_ps) % core_period_ps;
    if (phase < 600 || phase > core_period_ps - 600) return -1;
    return edge_of_time(time_ps) + 1;
  endfunction

  // a stalled branch offers its next symbol so that its write falls at this bclk edge
  function automatic void release_for_write(int branch, longint write_ps);
    release_plan_ps[branch] = write_ps - write_delay_ps[branch] - 1;
  endfunction

  // Branch 3 fills its buffer while a stalled branch 0 holds the sum, and is
  // disabled by a write two edges before a decision edge. Its reader drains
  // from the write on. The symbol that fills the buffer is written before
  // writer 3 can see the reader's first read, and the next one finds the
  // buffer full: an overflow of a disabled branch, which reaches the core
  // after the decision edge.
  //
  // With rejoin set, branch 3 is enabled again by a write four edges after
  // the decision edge, so the overflow reaches the core while it is joining,
  // and branch 0 is released so that the sum commits again from the next
  // decision edge on. The overflow must block no commit and keep alignment.
  // The joiner discards its full buffer, which holds no marker, and holds its
  // marker of frame 2 while the sum makes up the stall, so it joins there.
  task automatic run_overflow_disabled(bit rejoin = 0);
    int     head_symbol;
    longint write_edge;
    longint decision_edge;
    longint fill_edge_ps;
    longint member_write_ps;
    longint found;
    longint event_edge;
    default_settings();
    frame_tags = '{0, 1, 1, 2};
    skew = '{0, 2, 4, 6};
    power_up();
    start_stream();
    program_profiles();
    wait_sum(FRAME + 50);
    stall_branch(0, next_symbol[0] + 2);
    wait_stalled(0);

    // the sum stops once branch 0 has no head left
    while (buffered(0) > 0 && !expired()) @(checked);
    repeat (40) @(checked);
    head_symbol = entries[3][last_fetched[3]].symbol;
    stall_branch(3, head_symbol + 256);
    burst_from[3] = next_symbol[3];
    burst_until[3] = head_symbol + 264;
    wait_stalled(3);
    note($sformatf("EB 3 holds %0d entries behind its head", buffered(3)));
    if (buffered(3) != 255) fail($sformatf("EB 3 holds %0d entries, 255 expected", buffered(3)));

    decision_edge = grid_edge_from(core_edge + (rejoin ? 24 : 10));

    // Branch 0's next entry written after edge D-6 and before D-1, so that
    // the first commit is at D+8. Where every bclk0 edge of that span lies
    // within 600 ps of a core edge, D moves on by a slot.
    member_write_ps = -1;
    if (rejoin) begin
      found = -1;
      for (int attempt = 0; attempt < 4 && (found < decision_edge - 5 || found > decision_edge - 1); attempt++) begin
        if (attempt > 0) decision_edge += 8;
        member_write_ps = bclk_edge_after(0, now_ps() + 3 * bclk_period_ps[0]);
        found = edge_after_clear(member_write_ps);
        while (member_write_ps < time_of_edge(decision_edge - 1) && (found < decision_edge - 5 || found > decision_edge - 1)) begin
          member_write_ps += bclk_period_ps[0];
          found = edge_after_clear(member_write_ps);
        end
      end
      if (found < decision_edge - 5 || found > decision_edge - 1) fail("no bclk0 edge lets the sum commit again at D+8");
      release_for_write(0, member_write_ps);
    end
    write_edge = decision_edge - 2;
    fill_edge_ps = bclk_edge_after(3, time_of_edge(write_edge + 1)) - bclk_period_ps[3];
    release_plan_ps[3] = fill_edge_ps - 1;
    enables_at(4'b0111, write_edge, "while EB 3 is one entry short of full");
    if (rejoin) enables_at(4'hF, decision_edge + 4, "at the first free clk_axi edge after the decision edge");
    wait_until_ps(fill_edge_ps + 6 * bclk_period_ps[3]);
    if (!rejoin) release_plan_ps[0] = now_ps();
    wait_drained();
    final_checks('{0});
    check_stream(0);
    note($sformatf("branch 3 dropped %0d symbols, disabled at edge %0d", expected_overflow[3], decision_edge));
    if (expected_overflow[3] == 0) fail("branch 3 dropped no symbol after its disable");
    foreach (dropped_offers[3][n])
      if (dropped_offers[3][n] + bclk_period_ps[3] <= time_of_edge(write_edge))
        fail($sformatf("branch 3 dropped a symbol at %0d ps, before its disable", dropped_offers[3][n] + bclk_period_ps[3]));
    if (!rejoin) return;

    // the overflow event is registered two edges after the first core edge that follows the drop
    event_edge = dropped_offers[3].size() > 0 ? edge_of_time(dropped_offers[3][0] + bclk_period_ps[3]) + 3 : -1;
    note($sformatf("overflow of branch 3 reaches the core in the cycle after edge %0d, its enable copy is back at %0d", event_edge,
                   decision_edge + 5));
    if (event_edge < decision_edge + 5 || event_edge > decision_edge + 28)
      fail($sformatf("the overflow reaches the core after edge %0d, outside the joining span from edge %0d", event_edge, decision_edge + 5));
    for (longint commit_edge = decision_edge + 8; commit_edge <= decision_edge + 32; commit_edge += 8) begin
      bit taken;
      taken = 0;
      foreach (output_log[n])
        if (output_log[n].clock_edge - 28 == commit_edge) begin
          taken = 1;
          if (output_log[n].members != 4'b0111) fail($sformatf("set committed at edge %0d has the sum 0x%0x", commit_edge, output_log[n].members));
        end
      if (!taken) fail($sformatf("no set committed at edge %0d, around the joiner's overflow", commit_edge));
    end
    void'(check_decision(2 * FRAME, 3, -1, JOINED));
    check_joins('{join_of(3, 2 * FRAME)});
    check_gave_up('{});
    if (expected_timeout != 0) fail($sformatf("%0d time-outs, none expected", expected_timeout));
    check_register(REG_CONTROL, control_word(4'hF, 1), "CONTROL at the end");
  endtask

  // A joiner without markers is given up on at frame 2 at a commit edge that
  // the run sets by the arrival of the entry that takes branch 0 past 200,
  // and a CONTROL write is taken at that edge. With byte 0 strobed the write
  // wins, and the joiner is given up again at frame 3. Otherwise the clear
  // wins.
  task automatic run_clear_meets_write(int strobe);
    int     limit_symbol;
    longint arrival_ps;
    longint target_edge;
    longint taken;
    int     expected_control;
    default_settings();
    frame_tags = '{0, 1, 1, 2};
    skew = '{0, 16, 16, 0};
    start_enables = 4'b0111;
    unmarked_from[3] = 0;
    unmarked_until[3] = frame_tags.size() * FRAME;
    power_up();
    start_stream();
    program_profiles();
    wait_sum(FRAME + 100);
    set_enables(4'hF);

    // the entry that takes EB 0 past 200 behind its marker head
    limit_symbol = 2 * FRAME + 201;
    stall_branch(0, limit_symbol);
    wait_stalled(0);
    if (buffered(0) != 200) fail($sformatf("EB 0 holds %0d entries behind its marker, 200 expected", buffered(0)));
    target_edge = core_edge + 16;
    while ((target_edge - slot_origin) % 8 != 0) target_edge++;

    // written about 7 cycles before the decision edge, seen there as occupancy 201
    arrival_ps = bclk_edge_after(0, time_of_edge(target_edge - 10));
    release_plan_ps[0] = arrival_ps - bclk_period_ps[0] - 1;
    expected_control = strobe[0] ? control_word(4'hF, 1) : control_word(4'b0111, 1);
    write_enables(4'hF, taken, target_edge, strobe);
    if (taken != target_edge) fail($sformatf("CONTROL write aimed at edge %0d taken at %0d", target_edge, taken));
    wait_sum(2 * FRAME + 100);
    check_register(REG_CONTROL, expected_control, strobe[0] ? "CONTROL written at the clear edge" : "CONTROL cleared at a write without byte 0");

    // a joiner that stays enabled is given up again at the next marker
    wait_drained();
    final_checks('{0});
    if (gave_up_edges.size() == 0 || gave_up_edges[0] != target_edge)
      fail($sformatf("branch 3 given up at edge %0d, the run aimed at edge %0d", gave_up_edges.size() > 0 ? gave_up_edges[0] : -1, target_edge));
    if (strobe[0]) begin
      check_gave_up('{3, 3});
      if (control_clears_lost != 1) fail($sformatf("%0d clears met a write, 1 expected", control_clears_lost));
    end else check_gave_up('{3});
    check_register(REG_CONTROL, control_word(4'b0111, 1), "CONTROL at the end");
    check_stream(0);
  endtask

  // Branch 0 disabled and enabled again between two decision edges stays in
  // the sum untouched. Across a decision edge it leaves the sum, and joins
  // again at the next marker, which it holds ahead of the others, after a few
  // sets out.
  task automatic run_enable_blink();
    longint commit_edge;
    default_settings();
    frame_tags = '{0, 1, 2, 2};
    skew = '{0, 3, 6, 9};
    initial_burst = 96;
    power_up();
    start_stream();
    program_profiles();
    wait_commit(1, FRAME, commit_edge);
    enables_at(4'b1110, commit_edge + 8 * 20, "at a decision edge");
    enables_at(4'hF, commit_edge + 8 * 20 + 6, "before the next one");
    wait_sum(2 * FRAME - 12);
    commit_edge = slot_origin + 8 * predict_slot(2 * FRAME - 5) - 8;
    enables_at(4'b1110, commit_edge - 2, "before a decision edge");
    enables_at(4'hF, commit_edge + 4, "after it");
    wait_drained();
    final_checks('{0});
    check_joins('{join_of(0, 2 * FRAME)});
    check_gave_up('{});
    check_stream(0);
    if (expected_timeout != 0) fail($sformatf("%0d time-outs, none expected", expected_timeout));
  endtask

  // A fault of a member drops alignment at once: STATUS read six edges after
  // a reset of branch 1 that starts just after a decision edge. Then a
  // sequence gap on each of branches 1 to 3 while aligned: the branch runs
  // 240 symbols ahead past a marker, fills its buffer while another branch
  // stalls the sum and drops one symbol. The stream realigns on that marker,
  // which is still buffered, and the sets after it meet the gap.
  task automatic run_member_faults();
    longint decision_edge;
    longint read_edge;
    int     status;
    default_settings();
    frame_tags = '{0, 1, 1, 2, 2, 3, 3, 4};
    skew = '{0, 4, 8, 12};
    power_up();
    start_stream();
    program_profiles();
    wait_sum(200);
    decision_edge = core_edge + 4;
    while ((decision_edge - slot_origin) % 8 != 0) decision_edge++;
    wait_until_ps(time_of_edge(decision_edge) + 1000);
    rst_b_n[1] = 0;
    axi_read(REG_STATUS, status, decision_edge + 6, read_edge);
    if (read_edge != decision_edge + 6) fail($sformatf("STATUS read aimed at edge %0d taken at %0d", decision_edge + 6, read_edge));
    if (status[0] != 0 || status[27:24] != 0 || status[19:16] != 4'b0010)
      fail($sformatf("STATUS 0x%08x six edges after a reset of branch 1 in the sum, alignment and sum dropped expected", status));
    wait_until_ps(release_time(now_ps() + grade_ps(300000)));
    rst_b_n[1] = 1;
    for (int b = 1; b < 4; b++) begin
      int marker;
      int stalled;
      marker = 2 * b * FRAME;
      stalled = b == 3 ? 2 : 3;
      fill_cap[b] = 240;
      burst_from[b] = marker - 500;
      burst_until[b] = marker + 250;
      wait_symbol(b, marker + 10);
      stall_branch(stalled, next_symbol[stalled] + 1);
      fill_cap[b] = 0;
      single_drop[b] = 1;
      while (single_drop[b] && !expired()) @(checked);
      release_plan_ps[stalled] = now_ps();
    end
    wait_drained();
    final_checks('{0, 1, 2, 3, 4, 5, 6, 7});
    if (expected_seqgap < 3) fail($sformatf("%0d sequence gaps while aligned, 3 expected", expected_seqgap));
    for (int b = 1; b < 4; b++) if (expected_overflow[b] != 1) fail($sformatf("branch %0d dropped %0d symbols, 1 expected", b, expected_overflow[b]));
  endtask

  // Branch 3 starts disabled and drains its marker of frame 1. Enabled after
  // it, it sends this many entries behind that marker and goes silent until
  // its marker of frame 2, which comes 24 symbols after that of the sum. By
  // the sum's marker set of frame 2 every entry has been popped, so the
  // distance is exactly that count. Below 200 it is passed over with no
  // wait, holds its marker of frame 2, which the sum has passed, releases it
  // with a time-out and joins at frame 3. At 200 the set waits for it, and
  // it joins at frame 2.
  task automatic run_distance(int popped);
    bit waits;
    waits = popped >= 200;
    default_settings();
    frame_tags = '{0, 1, 1};
    if (!waits) frame_tags.push_back(2);
    skew = '{0, 0, 0, 24};
    ppm = '{0, 0, 0, 0};
    start_enables = 4'b0111;
    silent_from[3] = FRAME + 1 + popped;
    silent_until[3] = 2 * FRAME;
    power_up();
    start_stream();
    program_profiles();
    wait_symbol(3, FRAME + 20);
    set_enables(4'hF);
    wait_drained();
    final_checks('{0});
    void'(check_decision(2 * FRAME, 3, popped, waits ? WAITED : PASSED));
    if (waits) begin
      check_joins('{join_of(3, 2 * FRAME)});
      if (expected_timeout != 0) fail($sformatf("%0d time-outs, none expected", expected_timeout));
    end else begin
      void'(check_decision(3 * FRAME, 3, -1, WAITED));
      check_joins('{join_of(3, 3 * FRAME)});
      if (expected_timeout != 1) fail($sformatf("%0d time-outs, 1 expected for the marker of frame 2", expected_timeout));
    end
    check_gave_up('{});
    check_stream(0);
    check_register(REG_CONTROL, control_word(4'hF, 1), "CONTROL at the end");
  endtask

  // As above, with the last entry before the joiner's marker of frame 2 timed
  // against the decision edge D of the sum's marker set. Branch 0, the
  // latest of the sum, is held before its marker, so its write fixes D. An
  // EB write shows in the occupancy from the third core edge after it (two
  // synchronizer flops and the pointer register) until the next edge, which
  // reads it, and it counts as popped only three edges later. Written
  // between edges D-5 and D-4, it counts in slot cycle 6, and the distance
  // is the pops plus one. Written between D-4 and D-3, it shows only in
  // slot cycle 7, and the distance is the pops.
  task automatic run_distance_timed(int popped, bit cycle6);
    int     after;
    longint write_joiner;
    longint write_member;
    longint decision;
    longint found;
    int     entry;
    bit     waits;
    after = cycle6 ? 4 : 3;
    waits = popped + cycle6 >= 200;
    default_settings();
    frame_tags = '{0, 1, 1};
    if (!waits) frame_tags.push_back(2);
    skew = '{0, 0, 0, 0};
    ppm = '{0, 0, 0, 0};
    start_enables = 4'b0111;
    silent_from[3] = FRAME + 1 + popped;
    silent_until[3] = 2 * FRAME - 1;
    power_up();
    start_stream();
    program_profiles();
    wait_symbol(3, FRAME + 20);
    set_enables(4'hF);
    stall_branch(0, 2 * FRAME);
    stall_branch(3, 2 * FRAME - 1);
    wait_stalled(0);
    wait_stalled(3);

    // The joiner's write at a bclk3 edge that puts D on the slot grid, and
    // the member's marker fetched early enough for D and too late for D-8.
    decision = -1;
    found = -1;
    write_joiner = bclk_edge_after(3, now_ps() + 8 * bclk_period_ps[3]);
    for (int n = 0; n < 120 && found < 0; n++) begin
      decision = edge_after_clear(write_joiner) + after;
      if (decision >= after && (decision - slot_origin) % 8 == 0) begin
        write_member = bclk_edge_after(0, now_ps() + 3 * bclk_period_ps[0]);
        while (found < 0 && write_member < time_of_edge(decision - 6)) begin
          found = edge_after_clear(write_member);
          if (found < decision - 13 || found > decision - 6) begin
            found = -1;
            write_member += bclk_period_ps[0];
          end
        end
      end
      if (found < 0) write_joiner += bclk_period_ps[3];
    end
    if (found < 0) begin
      fail("no bclk edges place the joiner's write and the member's marker around one decision edge");
      return;
    end
    note($sformatf("decision edge %0d: member marker written at %0d ps, joiner entry at %0d ps (edge %0d)", decision, write_member,
                   write_joiner, decision - after));
    release_for_write(0, write_member);
    release_for_write(3, write_joiner);
    wait_drained();
    final_checks('{0});

    // the probe's record of the timed write
    entry = -1;
    foreach (entries[3][n]) if (entries[3][n].symbol == 2 * FRAME - 1) entry = n;
    if (entry < 0 || entries[3][entry].write_ps != write_joiner)
      fail($sformatf("branch 3 wrote symbol %0d at %0d ps, planned at %0d ps", 2 * FRAME - 1, entry < 0 ? -1 : entries[3][entry].write_ps,
                     write_joiner));
    if (marker_set_of(2 * FRAME).first_edge != decision)
      fail($sformatf("marker set of frame 2 ready at edge %0d, planned at %0d", marker_set_of(2 * FRAME).first_edge, decision));
    void'(check_decision(2 * FRAME, 3, popped + cycle6, waits ? WAITED : PASSED));
    if (waits) begin
      check_joins('{join_of(3, 2 * FRAME)});
      if (expected_timeout != 0) fail($sformatf("%0d time-outs, none expected", expected_timeout));
    end else begin
      void'(check_decision(3 * FRAME, 3, -1, JOINED));
      check_joins('{join_of(3, 3 * FRAME)});
      if (expected_timeout != 1) fail($sformatf("%0d time-outs, 1 expected for the marker of frame 2", expected_timeout));
    end
    check_gave_up('{});
    check_stream(0);
  endtask

  // Branch 3 rejoins at lags of 108 to 188 symbols, 8 apart, one frame
  // each. After each join it is the latest of the sum, and leaving the sum
  // it would leave a backlog of its lag, so the others pause by that lag
  // while it is out, and the sum runs without a backlog again. Each marker
  // set then waits the lag for it, with the fullest branch of the sum
  // holding the lag plus about 1.4 entries.
  task automatic run_lag_sweep();
    int             lags [$];
    expected_join_t expected [$];
    default_settings();
    lags = '{108, 116, 124, 132, 140, 148, 156, 164, 172, 180, 188};
    frame_tags.delete();
    for (int frame = 0; frame <= lags.size(); frame++) frame_tags.push_back(frame % 2);
    skew = '{0, 0, 0, lags[0]};
    ppm = '{0, 0, 0, 0};
    start_enables = 4'b0111;
    power_up();
    start_stream();
    program_profiles();
    wait_symbol(3, 20);
    set_enables(4'hF);
    for (int step = 0; step < lags.size(); step++) begin
      expected.push_back(join_of(3, (step + 1) * FRAME));
      if (step + 1 == lags.size()) break;
      wait_sum((step + 1) * FRAME + 30);
      set_enables(4'b0111);
      for (int b = 0; b < 3; b++) skew[b] += lags[step];
      skew[3] = skew[0] + lags[step + 1];
      wait_sum((step + 1) * FRAME + 250);
      set_enables(4'hF);
    end
    wait_drained();
    final_checks('{0});
    check_joins(expected);
    check_gave_up('{});
    check_stream(0);
    if (expected_timeout != 0) fail($sformatf("%0d time-outs, none expected", expected_timeout));
    foreach (lags[step]) begin
      marker_set_t set;
      int          slots;
      int          fullest;
      int          lag_slots;
      lag_slots = int'(real'(lags[step]) * symbol_ps / (8.0 * real'(core_period_ps)));
      set = check_decision((step + 1) * FRAME, 3, -1, WAITED);
      if (set.commit_edge < 0) continue;
      slots = int'((set.commit_edge - set.first_edge) / 8);
      fullest = fullest_member(set.sum, set.commit_edge);
      note($sformatf("lag %0d: waited %0d slots, fullest branch of the sum holds %0d entries", lags[step], slots, fullest));
      if (distance_at(3, set.first_edge) < 400 - lags[step] - 1)
        fail($sformatf("lag %0d: distance %0d at the marker set", lags[step], distance_at(3, set.first_edge)));
      if (slots < lag_slots - 2 || slots > lag_slots + 2)
        fail($sformatf("lag %0d: the marker set waited %0d slots, about %0d expected", lags[step], slots, lag_slots));
      if (fullest < lags[step] || fullest > lags[step] + 3 || fullest > 200)
        fail($sformatf("lag %0d: the fullest branch of the sum holds %0d entries at the join", lags[step], fullest));
    end
  endtask

  // Branches 2 and 3 lag the others by 120 symbols and leave the sum, which
  // then runs about 120 entries behind branches 0 and 1. Both then take a
  // lead of 110 symbols at the ports, so lead and backlog pass 200. Branch
  // 2, enabled before its marker of frame 2, holds it, and releases it with a
  // time-out once 201 entries are behind it. Branch 3 is enabled after that
  // marker went by. At the sum's marker set of frame 2 both have a distance
  // of 200 or more, and their next markers are 180 symbols away. The set
  // waits until a branch of the sum passes 200 entries and gives both up.
  task automatic run_lead_backlog();
    marker_set_t set;
    longint      enable_edge [4];
    default_settings();
    frame_tags = '{0, 1, 2};
    skew = '{0, 0, 120, 120};
    ppm = '{0, 0, 0, 0};
    power_up();
    start_stream();
    program_profiles();
    wait_sum(50);
    set_enables(4'b0011);
    skew[2] = -110;
    skew[3] = -110;
    wait_sum(480);
    if (next_symbol[2] >= 2 * FRAME) fail($sformatf("branch 2 passed its marker of frame 2 before its enable (symbol %0d)", next_symbol[2]));
    write_enables(4'b0111, enable_edge[2]);
    wait_symbol(3, 2 * FRAME + 20);
    write_enables(4'hF, enable_edge[3]);
    wait_drained();
    final_checks('{0});
    if (fetch_edge_of(2, 2 * FRAME) <= enable_edge[2] || fetch_edge_of(3, 2 * FRAME) + 3 >= enable_edge[3])
      fail($sformatf("markers of frame 2 fetched at edge %0d on branch 2 (enabled at %0d) and %0d on branch 3 (enabled at %0d)",
                     fetch_edge_of(2, 2 * FRAME), enable_edge[2], fetch_edge_of(3, 2 * FRAME), enable_edge[3]));
    set = check_decision(2 * FRAME, 2, -1, GIVEN_UP);
    void'(check_decision(2 * FRAME, 3, -1, GIVEN_UP));
    if (set.commit_edge >= 0) begin
      note($sformatf("give-up after %0d slots: fullest branch of the sum %0d entries, %0d one slot earlier", (set.commit_edge - set.first_edge) / 8,
                     fullest_member(set.sum, set.commit_edge), fullest_member(set.sum, set.commit_edge - 8)));
      if (set.commit_edge == set.first_edge) fail("the marker set of frame 2 did not wait");
      if (fullest_member(set.sum, set.commit_edge) <= 200 || fullest_member(set.sum, set.commit_edge - 8) > 200)
        fail("the joiners were not given up at the first decision edge with a branch of the sum above 200 entries");
    end
    check_joins('{});
    check_gave_up('{2, 3});
    if (expected_timeout != 3) fail($sformatf("%0d time-outs, 3 expected (a release and two give-ups)", expected_timeout));
    check_register(REG_CONTROL, control_word(4'b0011, 1), "CONTROL after the give-ups");
    check_stream(0);
  endtask

  // Branch 3 lags by 120 and is enabled after its marker of frame 1 went by,
  // so the sum's marker set of frame 2 waits for it. 40 symbols into the
  // wait branch 1 is reset: alignment drops at once, no joiner is given up
  // and no time-out is counted. Branch 1 is disabled while in reset, and
  // branches 0, 2 and 3 align on the markers of frame 2 when branch 3's
  // arrives, which is an alignment, since the reset dropped the sum.
  // Branch 1, enabled again, joins at frame 3.
  task automatic run_wait_reset();
    int     status;
    longint read_edge;
    longint wait_start;
    longint reset_seen;
    longint joiner_ready;
    default_settings();
    frame_tags = '{0, 1, 1, 2};
    skew = '{0, 0, 0, 120};
    ppm = '{0, 0, 0, 0};
    start_enables = 4'b0111;
    power_up();
    start_stream();
    program_profiles();
    wait_symbol(3, FRAME + 20);
    set_enables(4'hF);
    wait_symbol(0, 2 * FRAME + 40);
    rst_b_n[1] = 0;
    #(grade_ps(300000));
    axi_read(REG_STATUS, status, -1, read_edge);
    if (status[0] != 0 || status[27:24] != 0 || status[19:16] != 4'b0010)
      fail($sformatf("STATUS 0x%08x after a reset of branch 1 during the wait, alignment and sum dropped expected", status));
    check_register(REG_CONTROL, control_word(4'hF, 1), "CONTROL after the fault");
    set_enables(4'b1101);
    wait_until_ps(release_time(now_ps() + grade_ps(300000)));
    rst_b_n[1] = 1;
    wait_sum(2 * FRAME + 20);
    set_enables(4'hF);
    wait_drained();
    final_checks('{0, 2});

    // the reset reached the core after the sum's heads held their markers, and before branch 3 held its own
    wait_start = -1;
    for (int b = 0; b < 3; b++)
      if (grid_edge_from(fetch_edge_of(b, 2 * FRAME) + 3) > wait_start) wait_start = grid_edge_from(fetch_edge_of(b, 2 * FRAME) + 3);
    reset_seen = branch_reset_edge[1] + 2;
    joiner_ready = grid_edge_from(fetch_edge_of(3, 2 * FRAME) + 3);
    note($sformatf("wait from edge %0d, reset of branch 1 seen at edge %0d, branch 3 holds its marker from edge %0d", wait_start, reset_seen,
                   joiner_ready));
    if (!(wait_start < reset_seen && reset_seen < joiner_ready)) fail("the reset of branch 1 did not reach the core during the wait");
    foreach (output_log[n])
      if (output_log[n].first == 2 * FRAME && output_log[n].members != 4'b1101)
        fail($sformatf("set of symbol %0d has the sum 0x%0x, branches 0, 2 and 3 expected", 2 * FRAME, output_log[n].members));
    check_joins('{join_of(1, 3 * FRAME)});
    check_gave_up('{});
    if (expected_timeout != 0) fail($sformatf("%0d time-outs, none expected", expected_timeout));
    check_stream(0);
  endtask

  // Branch 3 sends no marker and makes the sum's marker set of frame 2 wait.
  // Branch 0 is held 200 entries behind its marker, and its 201st entry is
  // written so that it counts in slot cycle 6 of decision edge G, where the
  // joiner would be given up. Branch 1's reset falls between edges G-3 and
  // G-2, so the core sees it in slot cycle 7. Nothing is committed at G,
  // alignment drops, and branch 3 keeps its enable with no time-out. Branch 3
  // is then disabled, and branches 0 and 2 release their markers of frame 2
  // above 200 entries (two time-outs) and align with branch 1 at frame 3.
  task automatic run_give_up_meets_reset();
    longint target_edge;
    longint arrival_ps;
    default_settings();
    frame_tags = '{0, 1, 1, 2};
    skew = '{0, 16, 16, 0};
    start_enables = 4'b0111;
    unmarked_from[3] = 0;
    unmarked_until[3] = frame_tags.size() * FRAME;
    power_up();
    start_stream();
    program_profiles();
    wait_sum(FRAME + 100);
    set_enables(4'hF);
    stall_branch(0, 2 * FRAME + 201);
    wait_stalled(0);
    if (buffered(0) != 200) fail($sformatf("EB 0 holds %0d entries behind its marker, 200 expected", buffered(0)));
    target_edge = grid_edge_from(core_edge + 16);
    arrival_ps = bclk_edge_after(0, time_of_edge(target_edge - 10));
    release_for_write(0, arrival_ps);
    wait_until_ps(time_of_edge(target_edge - 2) - 300);
    rst_b_n[1] = 0;
    while (core_edge < target_edge + 8) @(checked);
    check_register(REG_CONTROL, control_word(4'hF, 1), "CONTROL after the fault at the give-up edge");
    set_enables(4'b0111);
    wait_until_ps(release_time(now_ps() + grade_ps(300000)));
    rst_b_n[1] = 1;
    wait_drained();
    final_checks('{0, 3});
    note($sformatf("give-up edge %0d: branch 0 holds %0d entries in slot cycle 6, %0d one slot earlier; branch 1 reset seen from edge %0d",
                   target_edge, occupancy_in_cycle6(0, target_edge), occupancy_in_cycle6(0, target_edge - 8), branch_reset_edge[1] + 2));
    if (occupancy_in_cycle6(0, target_edge) <= 200 || occupancy_in_cycle6(0, target_edge - 8) > 200)
      fail($sformatf("branch 0 does not first pass 200 entries in slot cycle 6 of edge %0d", target_edge));
    if (branch_reset_edge[1] + 2 != target_edge - 1) fail("the reset of branch 1 does not reach the core in slot cycle 7 of the give-up edge");
    foreach (output_log[n])
      if (output_log[n].first == 2 * FRAME) fail($sformatf("marker set of frame 2 committed at edge %0d", output_log[n].clock_edge - 28));
    check_joins('{});
    check_gave_up('{});
    if (expected_timeout != 2) fail($sformatf("%0d time-outs, 2 expected (markers of frame 2 released on branches 0 and 2)", expected_timeout));
    check_register(REG_CONTROL, control_word(4'b0111, 1), "CONTROL at the end");
    check_stream(FRAME);
  endtask

  task automatic run_scenario(string name);
    case (name)
      "disable_traffic": run_disable_traffic();
      "rejoin_lag0": run_rejoin(0);
      "rejoin_lag100": run_rejoin(100);
      "rejoin_lag192": run_rejoin(192);
      "rejoin_lead192": run_rejoin(-192);
      "rejoin_lead_late": run_rejoin(-192, 1);
      "late_marker150": run_late_marker(150, 50);
      "late_marker192": run_late_marker(192, 5);
      "no_marker": run_no_marker();
      "last_in_sum": run_last_in_sum();
      "near_full": run_near_full();
      "enable_in_reset": run_enable_in_reset();
      "sum_votes": run_sum_votes();
      "all_disabled": run_all_disabled();
      "switch_slot": run_switch_slot();
      "overflow_disabled": run_overflow_disabled();
      "clear_meets_write": run_clear_meets_write(4'b0001);
      "clear_meets_byte1": run_clear_meets_write(4'b0010);
      "enable_blink": run_enable_blink();
      "member_faults": run_member_faults();
      "distance199": run_distance(199);
      "distance200": run_distance(200);
      "distance201": run_distance_timed(200, 1);
      "distance200_cycle6": run_distance_timed(199, 1);
      "distance199_cycle7": run_distance_timed(199, 0);
      "joiner_overflow": run_overflow_disabled(1);
      "wait_reset": run_wait_reset();
      "give_up_reset": run_give_up_meets_reset();
      "lag_sweep": run_lag_sweep();
      "lead_backlog": run_lead_backlog();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  string branch_runs [$] = '{"disable_traffic", "rejoin_lag0", "rejoin_lag100", "rejoin_lag192", "rejoin_lead192",
                             "rejoin_lead_late", "late_marker150", "late_marker192", "no_marker", "last_in_sum",
                             "near_full", "enable_in_reset", "sum_votes", "all_disabled", "switch_slot",
                             "overflow_disabled", "clear_meets_write", "clear_meets_byte1", "enable_blink",
                             "member_faults", "distance199", "distance200", "distance201", "distance200_cycle6",
                             "distance199_cycle7", "joiner_overflow", "wait_reset", "give_up_reset", "lag_sweep",
                             "lead_backlog"};

  task automatic run_branch_enable();
    foreach (branch_runs[n]) begin
      int errors_before;
      errors_before = error_count;
      if (n > 0) stop_for_restart();
      scenario_name = branch_runs[n];
      scenario_deadline_ps = now_ps() + 500_000_000;
      note($sformatf("run %s", scenario_name));
      run_scenario(scenario_name);
      $display("RUN %s %s", scenario_name, error_count == errors_before ? "PASS" : $sformatf("FAIL (%0d errors)", error_count - errors_before));
    end
    scenario_deadline_ps = -1;
  endtask

  // SNAPSHOT RUNS
  // Each starts from rst_n with settings of its own, so that the snapshots
  // run takes them all in turn. The settings of a scenario also state its
  // outcome, which the run checks once the stream has drained. A switch is
  // stated lane by lane, lane 3 first as in a bit vector: R restores the new
  // profile's snapshot, S rescales the old one's, Z and I read zero and
  // initialization taps, and - leaves the lane unstated.

  typedef struct {
    int    old_profile;
    int    new_profile;
    string lanes;
  } lane_switch_t;

  typedef struct {
    longint read_edge;
    int     bits;
    string  what;
  } status_read_t;

  status_read_t   status_reads [$];
  int             last_status;

  // outcome of the scenario
  int             snapshot_realign [$];        // frames at which the stream aligns
  int             snapshot_lost_from [$];      // windows of symbols that may be lost, [from, to)
  int             snapshot_lost_to [$];
  expected_join_t snapshot_joins [$];
  lane_switch_t   snapshot_switches [$];
  int             snapshot_stale_slots;        // slots of lanes entering the sum stale
  int             snapshot_initial_slots;      // of which with the initialization taps
  bit [3:0]       snapshot_valid [8];          // the model's bits at the end

  function automatic lane_switch_t lane_switch(int old_profile, int new_profile, string lanes);
    lane_switch_t result;
    result.old_profile = old_profile;
    result.new_profile = new_profile;
    result.lanes = lanes;
    return result;
  endfunction

  function automatic void snapshot_settings(string name);
    default_settings();
    status_reads.delete();
    skew = '{0, 3, 6, 9};
    snapshot_realign = '{0};
    snapshot_lost_from.delete();
    snapshot_lost_to.delete();
    snapshot_joins.delete();
    snapshot_stale_slots = 0;
    snapshot_initial_slots = 0;
    case (name)
      "snapshot_fault_restore": fault_restore_settings();
      "snapshot_join_switch": join_switch_settings();
      "snapshot_leave_commit": leave_commit_settings();
      "snapshot_frozen": frozen_settings();
      "snapshot_members": members_settings();
      "realign_all_stale": all_stale_settings();
      "blink_fault": blink_settings();
      "settle_leave_commit", "settle_leave_1", "settle_leave_2", "settle_leave_3", "settle_leave_8": settle_leave_settings();
      "settle_leave_save", "settle_leave_window": settle_window_settings(1);
      "settle_leave_window_end": settle_window_settings(0);
      "settle_two_switches": settle_two_switches_settings();
      "settle_close_switches": settle_close_switches_settings();
      "settle_join_switch": settle_join_switch_settings();
      "settle_join_no_switch": settle_join_no_switch_settings();
      "settle_fault_drop": settle_fault_drop_settings();
      "settle_join_bits": settle_join_bits_settings();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endfunction

  // STATUS[15:8] against the scenario at once, and against the model's bits
  // at the end. Reads and writes go through the background transfers, whose
  // bodies the simulator expands once rather than at every call. The wait is
  // on the flag, so that the next transfer can follow at the next clk_axi
  // edge but one.
  task automatic expect_bits(int expected, string what, longint at_edge = -1);
    longint       taken;
    status_read_t record;
    background_read(REG_STATUS, at_edge);
    wait (background_read_done);
    last_status = background_read_data;
    taken = background_read_edge;
    if (at_edge >= 0 && taken != at_edge) fail($sformatf("STATUS read aimed at edge %0d taken at %0d", at_edge, taken));
    note($sformatf("STATUS 0x%08x at edge %0d, %s", last_status, taken, what));
    if (last_status[15:8] != expected)
      fail($sformatf("%s: STATUS[15:8] reads 0x%02x at edge %0d, expected 0x%02x", what, last_status[15:8], taken, expected));
    record.read_edge = taken;
    record.bits = last_status[15:8];
    record.what = what;
    status_reads.push_back(record);
  endtask

  task automatic write_branch_enable(int enables, longint at_edge = -1, string what = "written");
    background_write(REG_CONTROL, control_word(enables, shadow[REG_CONTROL / 4] & 1), 4'h1, at_edge);
    wait (background_write_done);
    note($sformatf("BRANCH_EN 0x%0x %s, at edge %0d", enables, what, background_write_edge));
    if (at_edge >= 0 && background_write_edge != at_edge)
      fail($sformatf("BRANCH_EN write aimed at edge %0d taken at %0d", at_edge, background_write_edge));
  endtask

  // A reset of a branch of the sum drops alignment and keeps the bits. The
  // branch offers again a little before its next marker, which realigns
  // the stream.
  task automatic hold_branch_reset(int branch, int resume_symbol, int bits);
    rst_b_n[branch] = 0;
    stall_branch(branch, resume_symbol);
    #(grade_ps(300000));
    expect_bits(bits, $sformatf("branch %0d in reset", branch));
    if (last_status[0] != 0 || last_status[16 + branch] != 1)
      fail($sformatf("STATUS 0x%08x with branch %0d of the sum in reset: not aligned expected", last_status, branch));
    wait_stalled(branch);
    release_plan_ps[branch] = release_time(now_ps() + grade_ps(70000));
    wait_until_ps(release_plan_ps[branch]);
    rst_b_n[branch] = 1;
  endtask

  // OUTCOME CHECKS

  function automatic void check_model_bits();
    if (model == null) begin
      fail("no model to compare the snapshot valid bits with");
      return;
    end
    foreach (status_reads[n]) begin
      int bits;
      bits = model.status_bits(int'(status_reads[n].read_edge - slot_origin));
      if (bits != status_reads[n].bits)
        fail($sformatf("%s: STATUS[15:8] 0x%02x at edge %0d, model 0x%02x", status_reads[n].what, status_reads[n].bits,
                       status_reads[n].read_edge, bits));
    end
    for (int p = 0; p < 8; p++)
      if (model.snapshot_valid[p] != snapshot_valid[p])
        fail($sformatf("model ends with the bits of profile %0d at %4b, expected %4b", p, model.snapshot_valid[p], snapshot_valid[p]));
  endfunction

  // each switch from the bank traffic of every lane that a bank is known to
  // hold, and from the model
  function automatic void check_switch_lanes();
    if (switches_seen.size() != snapshot_switches.size() || switch_events.size() != snapshot_switches.size()) begin
      fail($sformatf("%0d switches in the bank traffic and %0d in the model, %0d expected", switches_seen.size(), switch_events.size(),
                     snapshot_switches.size()));
      return;
    end
    foreach (snapshot_switches[n]) begin
      lane_switch_t expected;
      switch_seen_t seen;
      bit           restore;
      bit           rescale;
      bit [3:0]     checked;
      expected = snapshot_switches[n];
      seen = switches_seen[n];
      checked = 0;
      restore = 0;
      rescale = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (expected.lanes[3 - lane] == "R") restore = 1;
        if (expected.lanes[3 - lane] == "S") rescale = 1;
      end
      if (seen.old_profile != expected.old_profile || seen.new_profile != expected.new_profile ||
          switch_events[n].old_profile != expected.old_profile || switch_events[n].new_profile != expected.new_profile) begin
        fail($sformatf("switch %0d: %0d -> %0d, model %0d -> %0d, expected %0d -> %0d", n, seen.old_profile, seen.new_profile,
                       switch_events[n].old_profile, switch_events[n].new_profile, expected.old_profile, expected.new_profile));
        continue;
      end
      if ((restore && (!seen.restored || !switch_events[n].restored)) || (rescale && (seen.restored || switch_events[n].restored)))
        fail($sformatf("switch %0d (%0d -> %0d): %s, model %s, expected %s", n, seen.old_profile, seen.new_profile,
                       seen.restored ? "restore" : "rescale", switch_events[n].restored ? "restore" : "rescale", restore ? "restore" : "rescale"));
      for (int memory = 0; memory < 16; memory++) begin
        int       lane;
        bit [7:0] kind;
        bit       match;
        if (memory_kind[memory] != KIND_BANK) continue;
        lane = lane_of(memory);
        if (lane < 0) continue;
        kind = expected.lanes[3 - lane];
        case (kind)
          "R": match = seen.read_from[memory] == seen.new_profile;
          "S": match = seen.read_from[memory] == seen.old_profile;
          "Z", "I": begin
            match = 1;
            for (int k = 0; k < 8; k++)
              if (seen.taps[memory][k] != ((kind == "I" && k == 0) ? 32'(1 << (coef_w - 2)) : 32'h0)) match = 0;
          end
          default: match = 1;
        endcase
        if (kind != "-") checked[lane] = 1;
        if (!match)
          fail($sformatf("switch %0d (%0d -> %0d), lane %0d: read the snapshot of profile %0d and wrote tap 0 = 0x%08x, expected %s", n,
                         seen.old_profile, seen.new_profile, lane, seen.read_from[memory], seen.taps[memory][0], string'(kind)));
      end
      if (checked == 0) fail($sformatf("switch %0d (%0d -> %0d): no bank is known to hold a lane that the scenario states", n,
                                       seen.old_profile, seen.new_profile));
    end
  endfunction

  // Every symbol outside the loss windows reaches the output once with its
  // tag, and none twice.
  function automatic void check_symbols_out();
    int seen [int];
    int missing;
    int tag_errors;
    tag_errors = 0;
    foreach (output_log[n]) begin
      if (output_log[n].first < 0) continue;
      if (seen.exists(output_log[n].first)) fail($sformatf("symbol %0d reaches the output twice", output_log[n].first));
      seen[output_log[n].first] = 1;
      if (output_log[n].tag != profile_of(output_log[n].first)) tag_errors++;
    end
    missing = 0;
    for (int symbol = 0; symbol < total_symbols; symbol++) begin
      bit excused;
      excused = 0;
      foreach (snapshot_lost_from[n]) if (symbol >= snapshot_lost_from[n] && symbol < snapshot_lost_to[n]) excused = 1;
      if (!excused && !seen.exists(symbol)) missing++;
    end
    if (missing != 0) fail($sformatf("%0d symbols outside the loss windows never reach the output", missing));
    if (tag_errors != 0) fail($sformatf("%0d outputs carry a tag other than their frame's", tag_errors));
  endfunction

  function automatic void check_stale_slots();
    if (joins_by_slot.size() != snapshot_stale_slots || zero_tap_checks != snapshot_stale_slots || initial_tap_checks != snapshot_initial_slots)
      fail($sformatf("%0d lanes entered the sum stale and %0d of their slots were checked, %0d with the initialization taps; %0d and %0d expected",
                     joins_by_slot.size(), zero_tap_checks, initial_tap_checks, snapshot_stale_slots, snapshot_initial_slots));
  endfunction

  // Case 1 with BRANCH_EN at 0xF: a reset of branch 2 between a switch and
  // the switch back, and another before a realignment that is itself the
  // switch back, make no lane stale, and both switches back restore.
  function automatic void fault_restore_settings();
    frame_tags = '{0, 1, 1, 0, 0, 1, 1};
    initial_burst = 96;
    snapshot_realign = '{0, 2, 5};
    snapshot_lost_from = '{FRAME, 4 * FRAME};
    snapshot_lost_to = '{2 * FRAME, 5 * FRAME};
    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 0, "RRRR"), lane_switch(0, 1, "RRRR")};
    snapshot_valid = '{4'hF, 4'hF, 0, 0, 0, 0, 0, 0};
  endfunction

  task automatic run_snapshot_fault_restore();
    longint commit_edge;
    wait_commit(0, FRAME, commit_edge);
    expect_bits(8'h00, "at the start of the first switch slot, where the save sets the bits", commit_edge + 8);
    expect_bits(8'h01, "after the save of profile 0", commit_edge + 16);
    wait_symbol(2, FRAME + 200);
    hold_branch_reset(2, 2 * FRAME - 2, 8'h01);
    wait_sum(3 * FRAME + 200);
    expect_bits(8'h03, "after the switch back");
    wait_symbol(2, 4 * FRAME + 200);
    hold_branch_reset(2, 5 * FRAME - 2, 8'h03);
  endtask

  // Case 2: branch 3 leaves after profiles 0 and 2 are saved, which clears
  // every bit, and joins at the switch set of frame 4. The lanes of the sum
  // rescale there, for no bit of profile 2 is left. No switch lies between
  // the leave and that save, so the save of profile 5 sets no bit, and the
  // switch back rescales every lane.
  function automatic void join_switch_settings();
    frame_tags = '{0, 2, 5, 5, 2, 5, 2};
    snapshot_joins = '{join_of(3, 4 * FRAME)};
    snapshot_stale_slots = 1;
    snapshot_switches = '{lane_switch(0, 2, "SSSS"), lane_switch(2, 5, "SSSS"), lane_switch(5, 2, "ZSSS"), lane_switch(2, 5, "SSSS"),
                          lane_switch(5, 2, "RRRR")};
    snapshot_valid = '{0, 0, 4'hF, 0, 0, 4'hF, 0, 0};
  endfunction

  task automatic run_snapshot_join_switch();
    wait_sum(2 * FRAME + 200);
    expect_bits(8'h05, "profiles 0 and 2 saved by the whole sum");
    write_branch_enable(4'b0111);
    wait_sum(2 * FRAME + 300);
    expect_bits(8'h00, "lane 3 stale");
    wait_sum(3 * FRAME + 200);
    write_branch_enable(4'hF);
    wait_sum(4 * FRAME + 200);
    expect_bits(8'h00, "no bit from the save of profile 5 at the join");
    wait_sum(5 * FRAME + 200);
    expect_bits(8'h04, "profile 2 saved by the whole sum");
  endtask

  // Case 3: branch 1 is disabled two edges before the commit of a switch
  // set, which is then committed without it. Every bit clears one edge
  // later, and the save sets none, for the saved taps were adapted with
  // branch 1. After branch 1 rejoins, the switch back rescales every lane.
  function automatic void leave_commit_settings();
    frame_tags = '{0, 1, 0, 1, 1, 0, 1};
    initial_burst = 96;
    snapshot_joins = '{join_of(1, 4 * FRAME)};
    snapshot_stale_slots = 1;
    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 0, "RRRR"), lane_switch(0, 1, "SS-S"), lane_switch(1, 0, "SSSS"),
                          lane_switch(0, 1, "RRRR")};
    snapshot_valid = '{4'hF, 4'hF, 0, 0, 0, 0, 0, 0};
  endfunction

  task automatic run_snapshot_leave_commit();
    longint commit_edge;
    wait_sum(2 * FRAME + 200);
    expect_bits(8'h03, "profiles 0 and 1 saved by the whole sum");
    wait_output(3 * FRAME - 30);
    commit_edge = slot_origin + 8 * predict_slot(3 * FRAME) - 8;
    fork
      write_branch_enable(4'b1101, commit_edge - 2, "two edges before the commit of the switch set of frame 3");
      begin
        expect_bits(8'h03, "latched at the commit", commit_edge);
        expect_bits(8'h00, "cleared one edge after the commit", commit_edge + 4);
        expect_bits(8'h00, "no bit from the save of profile 0", commit_edge + 12);
      end
    join
    wait_sum(3 * FRAME + 200);
    write_branch_enable(4'hF);
    wait_sum(5 * FRAME + 200);
    expect_bits(8'h02, "profile 1 saved by the whole sum");
    wait_drained();
    foreach (output_log[n])
      if (output_log[n].first == 3 * FRAME && output_log[n].members != 4'b1101)
        fail($sformatf("switch set of frame 3 committed with the sum 0x%0x, 0xd expected", output_log[n].members));
  endtask

  // Case 5: sum {0} while branch 1 is disabled for two frames, then one
  // write enables branch 1 and disables branch 0. The sum empties, branch 1
  // aligns alone with the initialization taps, and the switch to profile 0,
  // whose snapshot of lane 1 holds taps frozen two frames earlier, rescales.
  // Each stale edge (lanes 2 and 3 at the first alignment, lane 1, lane 0)
  // comes with no switch between it and the next save, so the saves of
  // frames 1, 2 and 5 set no bit and no switch restores.
  function automatic void frozen_settings();
    start_enables = 4'b0011;
    frame_tags = '{0, 4, 0, 4, 4, 0, 4};
    snapshot_realign = '{0, 4};
    snapshot_lost_from = '{3 * FRAME};
    snapshot_lost_to = '{4 * FRAME};
    snapshot_stale_slots = 1;
    snapshot_initial_slots = 1;
    snapshot_switches = '{lane_switch(0, 4, "--SS"), lane_switch(4, 0, "---S"), lane_switch(0, 4, "---S"), lane_switch(4, 0, "--S-"),
                          lane_switch(0, 4, "--S-")};
    snapshot_valid = '{4'b0010, 0, 0, 0, 0, 0, 0, 0};
  endfunction

  task automatic run_snapshot_frozen();
    wait_sum(FRAME + 100);
    expect_bits(8'h00, "no bit from the save of profile 0, lanes 2 and 3 being stale since the alignment");
    write_branch_enable(4'b0001);
    wait_sum(FRAME + 200);
    expect_bits(8'h00, "lane 1 stale");
    wait_sum(3 * FRAME + 100);
    expect_bits(8'h01, "profile 0 saved by lane 0 alone");
    write_branch_enable(4'b0010);
    #(grade_ps(3.0e6));
    expect_bits(8'h00, "lane 0 stale");
    if (last_status[0] != 0 || last_status[27:24] != 0) fail($sformatf("STATUS 0x%08x once branch 0 left: no sum expected", last_status));
    wait_sum(5 * FRAME + 100);
    expect_bits(8'h00, "no bit from the save of profile 4");
  endtask

  // Membership between save and restore. Case A: profile 1 is saved by all
  // four lanes, branch 3 leaves, and the switch back to 1 rescales lanes 0
  // to 2. The save of profile 5 there sets no bit, for no switch lies
  // between it and the leave. Case B: a switch with the three lanes sets
  // the bits of profile 1 for them alone, branch 3 rejoins, and the switch
  // back to 1 rescales every lane. Profiles 1 and 5 are both 16-QAM.
  function automatic void members_settings();
    frame_tags = '{0, 1, 5, 1, 5, 5, 1, 5};
    snapshot_joins = '{join_of(3, 5 * FRAME)};
    snapshot_stale_slots = 1;
    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 5, "SSSS"), lane_switch(5, 1, "-SSS"), lane_switch(1, 5, "-SSS"),
                          lane_switch(5, 1, "SSSS"), lane_switch(1, 5, "RRRR")};
    snapshot_valid = '{0, 4'hF, 0, 0, 0, 4'hF, 0, 0};
  endfunction

  task automatic run_snapshot_members();
    wait_sum(2 * FRAME + 200);
    expect_bits(8'h03, "profiles 0 and 1 saved by the whole sum");
    write_branch_enable(4'b0111);
    wait_sum(2 * FRAME + 300);
    expect_bits(8'h00, "lane 3 stale");
    wait_sum(3 * FRAME + 200);
    expect_bits(8'h00, "no bit from the save of profile 5");
    wait_sum(4 * FRAME + 200);
    expect_bits(8'h02, "profile 1 saved by lanes 0 to 2");
    write_branch_enable(4'hF);
    wait_sum(6 * FRAME + 200);
    expect_bits(8'h22, "profile 5 saved by the whole sum");
  endtask

  // Every branch disabled while aligned and enabled again: all four lanes
  // are stale at the realignment and read the initialization taps, and the
  // next save sets no bit. Then sum {0}, and one write that swaps branch 0
  // for branch 1, which aligns alone at a switch set with the
  // initialization taps in place of the rescale.
  function automatic void all_stale_settings();
    frame_tags = '{0, 1, 1, 1, 0, 0, 2, 0};
    snapshot_realign = '{0, 3, 6};
    snapshot_lost_from = '{FRAME, 5 * FRAME};
    snapshot_lost_to = '{3 * FRAME, 6 * FRAME};
    snapshot_stale_slots = 5;
    snapshot_initial_slots = 5;
    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 0, "SSSS"), lane_switch(0, 2, "--I-"), lane_switch(2, 0, "--S-")};
    snapshot_valid = '{0, 0, 4'b0010, 0, 0, 0, 0, 0};
  endfunction

  task automatic run_realign_all_stale();
    wait_sum(FRAME + 200);
    expect_bits(8'h01, "profile 0 saved by the whole sum");
    write_branch_enable(4'h0);
    #(grade_ps(3.0e6));
    expect_bits(8'h00, "every lane stale");
    if (last_status[0] != 0 || last_status[27:24] != 0) fail($sformatf("STATUS 0x%08x with every branch disabled", last_status));
    wait_symbol(0, 2 * FRAME + 200);
    write_branch_enable(4'hF);
    wait_sum(4 * FRAME + 200);
    expect_bits(8'h00, "no bit from the save of profile 1 after the realignment");
    write_branch_enable(4'b0001);
    wait_sum(4 * FRAME + 300);
    expect_bits(8'h00, "lanes 1 to 3 stale");
    wait_sum(5 * FRAME + 200);
    write_branch_enable(4'b0010);
    #(grade_ps(3.0e6));
    expect_bits(8'h00, "lane 0 stale");
    if (last_status[0] != 0 || last_status[27:24] != 0) fail($sformatf("STATUS 0x%08x once branch 0 left: no sum expected", last_status));
  endtask

  // A reset of branch 2 seen only while its enable blinks to 0 and back:
  // written 0 at D-8 and 1 at D-2, so the copy reads 0 in cycles D-7 to
  // D-2, and the reset is seen in cycles D-6 to D-3. The set committed at
  // D-8 carries sequence 15 on branch 2, and the restarted stream begins
  // with sequence 0 and no marker, so a commit at D or later would pass the
  // sequence check misaligned. Alignment must drop at D with no commit.
  function automatic void blink_settings();
    frame_tags = '{0, 1, 1, 2};
    initial_burst = 96;
    snapshot_realign = '{0, 2};
    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 2, "SSSS")};
    snapshot_valid = '{4'hF, 4'hF, 0, 0, 0, 0, 0, 0};
  endfunction

  task automatic run_blink_fault();
    int     symbol;
    longint decision_edge;
    longint rise_ps;
    int     status [3];
    longint read_edge [3];
    symbol = FRAME + 150;
    while (symbol % 16 != 15) symbol++;
    snapshot_lost_from = '{symbol + 1};
    snapshot_lost_to = '{2 * FRAME};
    wait_output(symbol - 30);
    decision_edge = slot_origin + 8 * predict_slot(symbol);
    rise_ps = time_of_edge(decision_edge - 4) + 2500;
    while (rise_ps < time_of_edge(decision_edge - 3) - 1500 && bclk_edge_after(2, rise_ps - 800) < rise_ps + 800) rise_ps += 700;
    fork
      begin
        write_branch_enable(4'b1011, decision_edge - 8, "at the commit of the set before D");
        write_branch_enable(4'hF, decision_edge - 2, "two edges before D");
      end
      begin
        wait_until_ps(time_of_edge(decision_edge - 8) + 1000);
        rst_b_n[2] = 0;
        wait_until_ps(rise_ps);
        rst_b_n[2] = 1;
      end
      for (int n = 0; n < 3; n++) begin
        background_read(REG_STATUS, decision_edge - 4 + 4 * n);
        wait (background_read_done);
        status[n] = background_read_data;
        read_edge[n] = background_read_edge;
      end
    join
    wait_drained();

    foreach (status[n])
      note($sformatf("STATUS 0x%08x at edge D%s%0d", status[n], read_edge[n] < decision_edge ? "" : "+", read_edge[n] - decision_edge));
    if (status[0][0] != 1 || status[0][18] != 1 || status[0][27:24] != 4'hF)
      fail($sformatf("STATUS 0x%08x at D-4: aligned with branch 2 of the sum in reset expected", status[0]));
    if (status[1][0] != 1 || status[1][27:24] != 4'hF)
      fail($sformatf("STATUS 0x%08x at D: still aligned expected", status[1]));
    if (status[2][0] != 0 || status[2][27:24] != 0)
      fail($sformatf("STATUS 0x%08x at D+4: alignment dropped at D expected", status[2]));
    foreach (output_log[n]) begin
      if (output_log[n].first == symbol &&
          (output_log[n].clock_edge != decision_edge + 20 || entries[2][output_log[n].entry[2]].serial != 15))
        fail($sformatf("set of symbol %0d out at edge %0d with sequence %0d on branch 2, committed at D-8 with sequence 15 planned",
                       symbol, output_log[n].clock_edge, entries[2][output_log[n].entry[2]].serial));
      if (output_log[n].clock_edge == decision_edge + 28) fail($sformatf("set of symbol %0d committed at D", output_log[n].first));
    end
    if (expected_breset[2] != 1) fail($sformatf("%0d resets of branch 2 seen, 1 expected", expected_breset[2]));
    foreach (output_log[n])
      if (output_log[n].first > symbol && output_log[n].first < 2 * FRAME)
        fail($sformatf("symbol %0d, between the drop and the realignment, reaches the output", output_log[n].first));
  endtask

  // SETTLE RULE
  // A save sets no bit while a lane has become stale since the end of the
  // last window of dropped updates. Lane 3 leaves at a planned decision
  // edge, given in slots from the commit of a frame's marker set, with
  // BRANCH_EN written two edges ahead so that the copy reads 0 in slot
  // cycle 7 before it.

  task automatic leave_at(int frame, int offset, int enables, output longint commit_edge);
    wait_output(frame * FRAME + offset - 40);
    commit_edge = slot_origin + 8 * predict_slot(frame * FRAME) - 8;
    write_branch_enable(enables, commit_edge + 8 * offset - 2, $sformatf("for the decision edge %0d slots from the commit of frame %0d",
                                                                          offset, frame));
  endtask

  // the set of this symbol is the first without the branches that left
  function automatic void check_leave(int symbol, bit [3:0] sum_before, bit [3:0] sum_after);
    foreach (output_log[n]) begin
      if (output_log[n].first == symbol - 1 && output_log[n].members != sum_before)
        fail($sformatf("set of symbol %0d committed with the sum 0x%0x, 0x%0x expected", symbol - 1, output_log[n].members, sum_before));
      if (output_log[n].first == symbol && output_log[n].members != sum_after)
        fail($sformatf("set of symbol %0d committed with the sum 0x%0x, 0x%0x expected", symbol, output_log[n].members, sum_after));
    end
  endfunction

  // decisions off the sent point over a window of symbols
  function automatic int wrong_decisions(int from_symbol, int to_symbol);
    int count;
    count = 0;
    foreach (output_log[n])
      if (output_log[n].first >= from_symbol && output_log[n].first < to_symbol && output_log[n].decision != expected_decision(output_log[n].first))
        count++;
    return count;
  endfunction

  // Profile 3 (256-QAM) is trained through profile 0 and saved by the whole
  // sum, and branch 3 leaves at or a few sets before the commit of the
  // switch 3 to 0 in frame 2. The save of profile 3 sets no bit, the sum of
  // three dwells a frame in profile 0, and the switch back to 3 rescales
  // every lane from profile 0's taps.
  function automatic void settle_leave_settings();
    frame_tags = '{0, 3, 0, 3};
    initial_burst = 96;
    snapshot_switches = '{lane_switch(0, 3, "SSSS"), lane_switch(3, 0, "SSSS"), lane_switch(0, 3, "SSSS")};
    snapshot_valid = '{4'b0111, 0, 0, 0, 0, 0, 0, 0};
  endfunction

  task automatic run_settle_leave(int offset);
    longint commit_edge;
    int     wrong;
    wait_sum(FRAME + 200);
    expect_bits(8'h01, "profile 0 saved by the whole sum");
    leave_at(2, offset, 4'b0111, commit_edge);
    expect_bits(8'h00, "no bit from the save of profile 3", commit_edge + 12);
    wait_sum(3 * FRAME + 100);
    expect_bits(8'h01, "profile 0 saved by lanes 0 to 2");
    wait_drained();
    check_leave(2 * FRAME + offset, 4'hF, 4'b0111);
    wrong = wrong_decisions(3 * FRAME, 4 * FRAME);
    note($sformatf("%0d of %0d decisions in profile 3 after the switch back differ from the sent points", wrong, FRAME));
    if (wrong > 0) fail($sformatf("%0d decisions after the switch back to profile 3 differ from the sent points", wrong));
  endtask

  // Branch 3 leaves at D+8, after the save of profile 0 has set its bits, or
  // at D+24, inside the window of dropped updates of the switch 0 to 1. The
  // clear wins, the window's end forgets the leave, and the save of profile
  // 1 in frame 2 sets the bits of lanes 0 to 2, so that the switch back to 1
  // restores. A leave at D+32, just after the window, is not forgotten, and
  // the switch back rescales.
  function automatic void settle_window_settings(bit forgotten);
    frame_tags = '{0, 1, 0, 1};
    initial_burst = 96;
    if (forgotten) begin
      snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 0, "SSSS"), lane_switch(0, 1, "RRRR")};
      snapshot_valid = '{4'b0111, 4'b0111, 0, 0, 0, 0, 0, 0};
    end else begin
      snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 0, "SSSS"), lane_switch(0, 1, "SSSS")};
      snapshot_valid = '{4'b0111, 0, 0, 0, 0, 0, 0, 0};
    end
  endfunction

  task automatic run_settle_window(int offset);
    longint commit_edge;
    leave_at(1, offset, 4'b0111, commit_edge);
    expect_bits(8'h00, "every bit cleared one edge after the leave", commit_edge + 8 * offset + 4);
    wait_sum(2 * FRAME + 100);
    expect_bits(offset < 4 ? 8'h02 : 8'h00, "after the save of profile 1");
    wait_sum(3 * FRAME + 100);
    expect_bits(offset < 4 ? 8'h03 : 8'h01, "after the save of profile 0");
    wait_drained();
    check_leave(FRAME + offset, 4'hF, 4'b0111);
  endtask

  // Branch 3 leaves two sets before the switch 0 to 1, and stays out. The
  // save of profile 0 sets no bit, that of profile 1 at the switch to 2
  // does, and the switch back to 1 restores every lane. Branch 2 then leaves
  // too, which clears every bit, so that the end state does not depend on
  // the save of profile 0.
  function automatic void settle_two_switches_settings();
    frame_tags = '{0, 1, 2, 1};
    initial_burst = 96;
    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 2, "SSSS"), lane_switch(2, 1, "RRRR")};
    snapshot_valid = '{0, 0, 0, 0, 0, 0, 0, 0};
  endfunction

  task automatic run_settle_two_switches();
    longint commit_edge;
    leave_at(1, -2, 4'b0111, commit_edge);
    wait_sum(3 * FRAME + 200);
    write_branch_enable(4'b0011);
    wait_sum(3 * FRAME + 300);
    expect_bits(8'h00, "lane 2 stale");
    wait_drained();
    check_leave(FRAME - 2, 4'hF, 4'b0111);
  endtask

  // Sum {0} after branches 1 to 3 leave in frame 1. The switch 1 to 2 at
  // the marker of frame 2 is followed one slot later by a stray marker of
  // branch 0 tagged 4, which the one-branch sum takes as the switch 2 to 4.
  // Neither save sets a bit, for the window of the first switch runs on
  // into the second, and the switch back to 2 rescales. The save of profile
  // 4 at that switch comes after the window and sets its bit, so that the
  // next switch to 4 restores.
  function automatic void settle_close_switches_settings();
    frame_tags = '{0, 1, 2, 2, 4};
    stray_tags[2 * FRAME + 1] = 4;
    initial_burst = 96;
    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 2, "SSSS"), lane_switch(2, 4, "SSSS"), lane_switch(4, 2, "SSSS"),
                          lane_switch(2, 4, "RRRR")};
    snapshot_valid = '{0, 0, 4'b0001, 0, 4'b0001, 0, 0, 0};
  endfunction

  task automatic run_settle_close_switches();
    wait_sum(FRAME + 200);
    write_branch_enable(4'b0001);
    wait_sum(2 * FRAME + 100);
    expect_bits(8'h00, "no bit from the saves of profiles 1 and 2");
    wait_sum(3 * FRAME + 100);
    expect_bits(8'h10, "profile 4 saved by lane 0");
    wait_drained();
    if (switches_seen.size() >= 3 && switches_seen[2].slot - switches_seen[1].slot != 1)
      fail($sformatf("switches 1 -> 2 and 2 -> 4 in slots %0d and %0d, adjacent slots expected", switches_seen[1].slot, switches_seen[2].slot));
  endtask

  // Branch 3 leaves in frame 0 and joins at the marker set of frame 2, with
  // the switch 0 to 1 between. The window of that switch ends the effect of
  // the leave, the save of profile 1 at the switch to 2 sets all four bits,
  // and the switch back to 1 restores, as release 2.0 does. Branch 2 then
  // leaves, which clears every bit.
  function automatic void settle_join_switch_settings();
    frame_tags = '{0, 1, 1, 2, 1};
    snapshot_joins = '{join_of(3, 2 * FRAME)};
    snapshot_stale_slots = 1;
    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 2, "SSSS"), lane_switch(2, 1, "RRRR")};
    snapshot_valid = '{0, 0, 0, 0, 0, 0, 0, 0};
  endfunction

  task automatic run_settle_join_switch();
    wait_sum(300);
    write_branch_enable(4'b0111);
    wait_sum(FRAME + 100);
    write_branch_enable(4'hF);
    wait_sum(4 * FRAME + 200);
    write_branch_enable(4'b1011);
    wait_sum(4 * FRAME + 300);
    expect_bits(8'h00, "lane 2 stale");
  endtask

  // The same leave and join with no switch between: the save of profile 0
  // at the switch to 1 sets no bit, and the switch back to 0 rescales.
  function automatic void settle_join_no_switch_settings();
    frame_tags = '{0, 0, 1, 0};
    snapshot_joins = '{join_of(3, FRAME)};
    snapshot_stale_slots = 1;
    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 0, "SSSS")};
    snapshot_valid = '{0, 4'hF, 0, 0, 0, 0, 0, 0};
  endfunction

  task automatic run_settle_join_no_switch();
    wait_sum(200);
    write_branch_enable(4'b0111);
    wait_sum(300);
    write_branch_enable(4'hF);
    wait_sum(2 * FRAME + 100);
    expect_bits(8'h00, "no bit from the save of profile 0");
  endtask

  // Branch 3 leaves three sets before the switch 0 to 1, whose save sets no
  // bit. A reset of branch 2 about 20 sets after the switch drops alignment,
  // which clears nothing, and the realignment at frame 2 is the switch 1 to
  // 2. The window of the first switch has ended, so that save sets the bits
  // of profile 1 although its taps took only the updates before the drop,
  // and the switch back to 1 restores them.
  function automatic void settle_fault_drop_settings();
    frame_tags = '{0, 1, 2, 1};
    initial_burst = 96;
    snapshot_realign = '{0, 2};
    snapshot_lost_from = '{FRAME};
    snapshot_lost_to = '{2 * FRAME};
    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 2, "SSSS"), lane_switch(2, 1, "RRRR")};
    snapshot_valid = '{0, 4'b0111, 4'b0111, 0, 0, 0, 0, 0};
  endfunction

  task automatic run_settle_fault_drop();
    longint commit_edge;
    leave_at(1, -3, 4'b0111, commit_edge);
    wait_sum(FRAME + 20);
    hold_branch_reset(2, 2 * FRAME - 2, 8'h00);
    wait_sum(2 * FRAME + 100);
    expect_bits(8'h02, "profile 1 saved by lanes 0 to 2 at the realignment");
    wait_drained();
    check_leave(FRAME - 3, 4'hF, 4'b0111);
  endtask

  // Branch 3 leaves inside the window of the switch 0 to 1, the save of
  // profile 1 at the switch to 2 sets the bits of lanes 0 to 2, and branch 3
  // joins at the marker set of frame 3, which clears nothing. The switch to
  // 1 in frame 4 rescales every lane, for the lanes of its set are four,
  // while STATUS[9] reads 1 up to its commit.
  function automatic void settle_join_bits_settings();
    frame_tags = '{0, 1, 2, 2, 1};
    initial_burst = 96;
    snapshot_joins = '{join_of(3, 3 * FRAME)};
    snapshot_stale_slots = 1;
    snapshot_switches = '{lane_switch(0, 1, "SSSS"), lane_switch(1, 2, "SSSS"), lane_switch(2, 1, "SSSS")};
    snapshot_valid = '{0, 4'b0111, 4'hF, 0, 0, 0, 0, 0};
  endfunction

  task automatic run_settle_join_bits();
    longint commit_edge;
    leave_at(1, 3, 4'b0111, commit_edge);
    wait_sum(2 * FRAME + 100);
    expect_bits(8'h02, "profile 1 saved by lanes 0 to 2");
    write_branch_enable(4'hF);
    wait_sum(3 * FRAME + 100);
    expect_bits(8'h02, "after the join of lane 3");
    wait_output(4 * FRAME - 40);
    commit_edge = slot_origin + 8 * predict_slot(4 * FRAME) - 8;
    expect_bits(8'h02, "at the commit of the switch to profile 1", commit_edge);
    expect_bits(8'h06, "profile 2 saved by the whole sum", commit_edge + 12);
    wait_drained();
    check_leave(FRAME + 3, 4'hF, 4'b0111);
  endtask

  task automatic run_snapshot_scenario(string name);
    case (name)
      "snapshot_fault_restore": run_snapshot_fault_restore();
      "snapshot_join_switch": run_snapshot_join_switch();
      "snapshot_leave_commit": run_snapshot_leave_commit();
      "snapshot_frozen": run_snapshot_frozen();
      "snapshot_members": run_snapshot_members();
      "realign_all_stale": run_realign_all_stale();
      "blink_fault": run_blink_fault();
      "settle_leave_commit": run_settle_leave(0);
      "settle_leave_1": run_settle_leave(-1);
      "settle_leave_2": run_settle_leave(-2);
      "settle_leave_3": run_settle_leave(-3);
      "settle_leave_8": run_settle_leave(-8);
      "settle_leave_save": run_settle_window(1);
      "settle_leave_window": run_settle_window(3);
      "settle_leave_window_end": run_settle_window(4);
      "settle_two_switches": run_settle_two_switches();
      "settle_close_switches": run_settle_close_switches();
      "settle_join_switch": run_settle_join_switch();
      "settle_join_no_switch": run_settle_join_no_switch();
      "settle_fault_drop": run_settle_fault_drop();
      "settle_join_bits": run_settle_join_bits();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A scenario that ends with a lane stale since the last window comes
  // before one that expects bits from its first save, which shows whether
  // rst_n clears the settle state.
  string snapshot_runs [$] = '{"snapshot_profiles", "snapshot_fault_restore", "snapshot_join_switch", "snapshot_leave_commit",
                               "snapshot_frozen", "snapshot_members", "realign_all_stale", "blink_fault", "settle_two_switches",
                               "settle_leave_commit", "settle_join_switch", "settle_leave_1", "settle_leave_2", "settle_leave_3",
                               "settle_leave_8", "settle_leave_save", "settle_leave_window", "settle_leave_window_end",
                               "settle_close_switches", "settle_join_no_switch", "settle_fault_drop", "settle_join_bits"};

  // The run, or one scenario of it by name. The start, the drain and the
  // checks of the outcome are called once here for all, because the
  // simulator expands every call of a task or function in place.
  task automatic run_snapshots();
    bit started;
    started = 0;
    foreach (snapshot_runs[n]) begin
      int errors_before;
      if (test_name != "snapshots" && test_name != snapshot_runs[n]) continue;
      errors_before = error_count;
      if (started) stop_for_restart();
      started = 1;
      scenario_name = snapshot_runs[n];
      scenario_deadline_ps = now_ps() + 500_000_000;
      note($sformatf("run %s", scenario_name));
      if (scenario_name == "snapshot_profiles") run_snapshot_profiles();
      else begin
        snapshot_settings(scenario_name);
        power_up();
        start_stream();
        program_profiles();
        run_snapshot_scenario(scenario_name);
        wait_drained();
        final_checks(snapshot_realign);
        check_symbols_out();
        check_joins(snapshot_joins);
        check_stale_slots();
        check_switch_lanes();
        check_model_bits();
      end
      $display("RUN %s %s", scenario_name, error_count == errors_before ? "PASS" : $sformatf("FAIL (%0d errors)", error_count - errors_before));
    end
    scenario_deadline_ps = -1;
  endtask

  // RUN SELECTION

  initial begin
    longint watchdog_ns;
    set_grade();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    scenario_name = test_name;
    trace = $test$plusargs("trace");
    watchdog_ns = 600000;
    if (test_name == "counters") watchdog_ns = 900000;
    if (test_name == "branch_enable") watchdog_ns = 6000000;
    if (test_name == "snapshots") watchdog_ns = 4000000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(watchdog_ns * 1000);
        $display("BENCH FAIL watchdog: %s still running at %0d ns", test_name, watchdog_ns);
        $fatal(1, "watchdog");
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_branch": run_reset_branch();
      "reset_commit": run_reset_commit();
      "slip": run_slip();
      "votes": run_votes();
      "skew": run_skew();
      "snapshots", "snapshot_profiles", "snapshot_fault_restore", "snapshot_join_switch", "snapshot_leave_commit", "snapshot_frozen",
      "snapshot_members", "realign_all_stale", "blink_fault", "settle_leave_commit", "settle_leave_1", "settle_leave_2",
      "settle_leave_3", "settle_leave_8", "settle_leave_save", "settle_leave_window", "settle_leave_window_end",
      "settle_two_switches", "settle_close_switches", "settle_join_switch", "settle_join_no_switch", "settle_fault_drop",
      "settle_join_bits": run_snapshots();
      "switch_writes": run_switch_writes();
      "registers": run_registers();
      "counters": run_counters();
      "branch_enable": run_branch_enable();
      default: run_scenario(test_name);
    endcase
    identify_memories();
    // a failing run exits with a nonzero status
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $fatal(1, "%0d bench errors", error_count);
    end
  end

endmodule
