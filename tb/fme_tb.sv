// Self-checking top-level testbench of fme
`timescale 1ns/1ps

module fme_tb;

  // clocks
  real clk_period = 1.0;
  localparam real CFG_HALF_PERIOD = 2.002;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  int cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The register clock runs 0.1% slow and starts out of phase, so its edges walk across every clk phase.
  initial begin
    #0.7;
    forever #(CFG_HALF_PERIOD) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // design under test
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_last = 1'b0;
  logic [127:0] smp_data = '0;
  logic mv_valid = 1'b0;
  logic [63:0] mv_data = '0;
  wire res_valid;
  wire res_first;
  wire [63:0] res_data;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  fme dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_last(smp_last),
    .smp_data(smp_data),
    .mv_valid(mv_valid),
    .mv_data(mv_data),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_MB_COUNT = 8'h02;
  localparam logic [7:0] ADDR_SWITCH_SEQ = 8'h03;
  localparam int SLOT_CTRL = 0;
  localparam int SLOT_LAMBDA = 1;
  localparam int SLOT_TABLE = 4;

  function automatic logic [7:0] bank_addr(int bank, int slot);
    return 8'(8'h10 + 16 * bank + slot);
  endfunction

  // failures and verdict
  int error_count = 0;
  string first_error = "";
  int min_frames = 1;
  int power_up_frames = 0;
  string test_name = "workload";

  function automatic void fail(string text);
    error_count++;
    if (error_count == 1) first_error = $sformatf("cycle %0d: %s", cycle, text);
    if (error_count <= 25) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // seeded random numbers
  int unsigned seed = 1;
  int unsigned rng_state = 32'h1234_5678;
  int unsigned junk_state = 32'hACE1_2468;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random(rng_state) % (high - low + 1));
  endfunction

  function automatic logic [31:0] junk32();
    return next_random(junk_state);
  endfunction

  function automatic bit junk_bit();
    logic [31:0] word;
    word = next_random(junk_state);
    return word[0];
  endfunction

  function automatic logic [31:0] random_word();
    return next_random(rng_state);
  endfunction

  // case files
  localparam int MAX_MB = 256;
  localparam int MAX_SETS = 16;

  string case_dir = "tests/cases";
  logic [127:0] smp_store [0:80*MAX_MB-1];
  logic [63:0] mv_store [0:5*MAX_MB-1];
  logic [63:0] res_store [0:4*MAX_MB-1];
  logic [31:0] cfg_store [0:6*MAX_SETS-1];
  logic [15:0] count_word [0:0];
  string set_name [MAX_SETS];
  int set_base [MAX_SETS];
  int set_size [MAX_SETS];
  int set_count = 0;
  int mb_used = 0;
  string stem_suffix [5] = '{".n.hex", ".cfg.hex", ".smp.hex", ".mv.hex", ".res.hex"};

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_set(input string name, output int id);
    string stem;
    int n;
    int base;
    stem = {case_dir, "/", name};
    id = -1;
    foreach (set_name[i]) if (i < set_count && set_name[i] == name) begin
      id = i;
      return;
    end
    foreach (stem_suffix[i]) if (!file_exists({stem, stem_suffix[i]})) begin
      fail($sformatf("case file %s%s is missing", stem, stem_suffix[i]));
      return;
    end
    count_word[0] = 16'h0;
    $readmemh({stem, ".n.hex"}, count_word);
    n = int'(count_word[0]);
    base = mb_used;
    if (n == 0 || base + n > MAX_MB || set_count == MAX_SETS) begin
      fail($sformatf("set %s has %0d macroblocks, room for %0d", name, n, MAX_MB - base));
      return;
    end

    // A sentinel in the last word of each range shows a file that is too short.
    smp_store[80*(base+n)-1] = {4{32'hDEAD_BEEF}};
    mv_store[5*(base+n)-1] = {2{32'hDEAD_BEEF}};
    res_store[4*(base+n)-1] = {2{32'hDEAD_BEEF}};
    cfg_store[6*set_count+5] = 32'hDEAD_BEEF;
    $readmemh({stem, ".smp.hex"}, smp_store, 80 * base);
    $readmemh({stem, ".mv.hex"}, mv_store, 5 * base);
    $readmemh({stem, ".res.hex"}, res_store, 4 * base);
    $readmemh({stem, ".cfg.hex"}, cfg_store, 6 * set_count);
    if (smp_store[80*(base+n)-1] == {4{32'hDEAD_BEEF}} || mv_store[5*(base+n)-1] == {2{32'hDEAD_BEEF}}
        || res_store[4*(base+n)-1] == {2{32'hDEAD_BEEF}} || cfg_store[6*set_count+5] == 32'hDEAD_BEEF)
      fail($sformatf("a case file of set %s is shorter than %0d macroblocks", name, n));

    // The generator leaves FRAMING, OVERRUN, BANK, LOST and SEQ at zero.
    for (int mb = 0; mb < n; mb++)
      if ((res_store[4*(base+mb)][63:48] & 16'hFFF6) != 16'h0)
        fail($sformatf("set %s macroblock %0d: status %h in the case file has bench-owned bits set",
                       name, mb, res_store[4*(base+mb)][63:48]));

    id = set_count;
    set_name[id] = name;
    set_base[id] = base;
    set_size[id] = n;
    set_count++;
    mb_used += n;
  endtask

  // design figures
  localparam int REVISION = 1;
  int lanes = 0;
  int interval = 0;
  int latency = -1;

  // stream plan
  typedef struct packed {
    logic valid;
    logic last;
    logic [127:0] data;
  } smp_beat_t;

  typedef struct packed {
    logic valid;
    logic [63:0] data;
  } mv_beat_t;

  typedef struct {
    int set;
    int index;
    bit must_check;
    bit bank_free;
  } tag_t;

  smp_beat_t smp_plan [int];
  mv_beat_t mv_plan [int];
  tag_t last_tag [int];
  int plan_prev_last = 0;
  int plan_seq = 0;
  bit junk_idle = 1'b1;

  localparam int MV_LATE = 0;
  localparam int MV_EARLY = 1;
  localparam int MV_FIRST = 2;
  localparam int MV_SPREAD = 3;

  // Samples and vectors of one macroblock, ending with smp_last in the given cycle.
  function automatic void plan_mb(int last, int set, int index, int smp_count = 80, int mv_count = 5,
                                  int mv_place = MV_LATE, bit must_check = 1'b1, bit bank_free = 1'b0);
    int first;
    int mb;
    int at;
    smp_beat_t beat;
    mv_beat_t vector;
    first = last - smp_count + 1;
    mb = set_base[set] + (index % set_size[set]);
    if (first <= plan_prev_last || first <= cycle + 1) begin
      fail($sformatf("bench plan: macroblock ending at %0d starts before %0d", last, plan_prev_last + 1));
      return;
    end
    for (int b = 0; b < smp_count; b++) begin
      beat.valid = 1'b1;
      beat.last = (b == smp_count - 1);
      beat.data = (b < 80) ? smp_store[80*mb+b] : {junk32(), junk32(), junk32(), junk32()};
      if (smp_plan.exists(first + b)) fail($sformatf("bench plan: two sample beats in cycle %0d", first + b));
      smp_plan[first+b] = beat;
    end
    for (int k = 0; k < mv_count; k++) begin
      case (mv_place)
        MV_EARLY: at = ((plan_prev_last > cycle + 1) ? plan_prev_last : cycle + 1) + 1 + k;
        MV_FIRST: at = first + k;
        MV_SPREAD: at = first + 16 * k;
        default: at = last - mv_count + 1 + k;
      endcase
      if (at <= plan_prev_last || at > last || at <= cycle + 1 || mv_plan.exists(at))
        fail($sformatf("bench plan: vector beat %0d of the macroblock ending at %0d cannot go in cycle %0d", k, last, at));
      vector.valid = 1'b1;
      vector.data = mv_store[5*mb+((k < 5) ? k : 4)];
      mv_plan[at] = vector;
    end
    last_tag[last] = '{set, index % set_size[set], must_check, bank_free};
    plan_prev_last = last;
    plan_seq++;
  endfunction

  // clk reset plan (drive cycles)
  int rst_fall = 0;
  int rst_rise = 24;
  int epoch = 0;

  task automatic reset_clk(int fall, int length);
    if (fall <= cycle) fail($sformatf("bench plan: rst_n fall at %0d is not in the future", fall));
    rst_fall = fall;
    rst_rise = fall + length;
  endtask

  // model of the clk-side state seen at the ports
  logic [15:0] mb_count = '0;
  logic [15:0] switch_seq = '0;
  bit pending = 1'b0;
  bit active = 1'b0;
  bit late = 1'b0;
  bit sticky_framing = 1'b0;
  bit sticky_overrun = 1'b0;
  bit sticky_lost = 1'b0;
  bit sticky_clamped = 1'b0;
  bit pending_lost = 1'b0;
  bit have_prev = 1'b0;
  bit have_accepted = 1'b0;
  int prev_last = 0;
  int accepted_last = 0;
  int smp_beats = 0;
  int mv_beats = 0;
  int busy [2] = '{0, 0};
  logic [31:0] settings [2][8];

  // Flags wait here for the first cycle in which a read sees them, as STATUS bits 4:0.
  typedef struct {
    int from;
    logic [4:0] flags;
  } flag_event_t;

  flag_event_t flag_events [$];

  function automatic void schedule_flags(int from, logic [4:0] flags);
    if (flags != '0) flag_events.push_back('{from, flags});
  endfunction

  function automatic void apply_flag_events();
    for (int i = flag_events.size() - 1; i >= 0; i--)
      if (flag_events[i].from <= cycle) begin
        sticky_framing |= flag_events[i].flags[0];
        sticky_overrun |= flag_events[i].flags[1];
        sticky_lost |= flag_events[i].flags[2];
        sticky_clamped |= flag_events[i].flags[4];
        flag_events.delete(i);
      end
  endfunction

  function automatic logic [31:0] slot_mask(int slot);
    case (slot)
      SLOT_CTRL: return 32'h0000_0013;
      SLOT_LAMBDA: return 32'h0000_FFFF;
      4, 5, 6, 7: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic int addr_bank(logic [7:0] addr);
    if (addr[7:3] == 5'b00010) return 0;
    if (addr[7:3] == 5'b00100) return 1;
    return -1;
  endfunction

  function automatic void model_clk_reset();
    mb_count = '0;
    switch_seq = '0;
    pending = 1'b0;
    active = 1'b0;
    late = 1'b0;
    sticky_framing = 1'b0;
    sticky_overrun = 1'b0;
    sticky_lost = 1'b0;
    sticky_clamped = 1'b0;
    flag_events.delete();
    pending_lost = 1'b0;
    have_prev = 1'b0;
    have_accepted = 1'b0;
    smp_beats = 0;
    mv_beats = 0;
    busy = '{0, 0};
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 8; s++)
        settings[b][s] = (s == SLOT_CTRL) ? 32'h3 : 32'h0;
    epoch++;
    plan_seq = 0;
    plan_prev_last = rst_rise + 2;
  endfunction

  function automatic logic [31:0] model_status();
    return {21'b0, busy[!active] > 0, pending, active, 3'b0, sticky_clamped, late, sticky_lost, sticky_overrun,
            sticky_framing};
  endfunction

  function automatic logic [31:0] model_read(logic [7:0] addr);
    int bank;
    bank = addr_bank(addr);
    if (bank >= 0) return settings[bank][addr[2:0]];
    case (addr)
      ADDR_ID: return {16'b0, 8'(REVISION), 8'(lanes)};
      ADDR_STATUS: return model_status();
      ADDR_MB_COUNT: return {16'b0, mb_count};
      ADDR_SWITCH_SEQ: return {16'b0, switch_seq};
      default: return 32'h0;
    endcase
  endfunction

  function automatic void model_write(logic [7:0] addr, logic [31:0] data);
    int bank;
    bank = addr_bank(addr);
    if (bank >= 0) settings[bank][addr[2:0]] = data & slot_mask(int'(addr[2:0]));
    else if (addr == ADDR_STATUS) begin
      if (data[0]) sticky_framing = 1'b0;
      if (data[1]) sticky_overrun = 1'b0;
      if (data[2]) sticky_lost = 1'b0;
      if (data[3]) late = 1'b0;
      if (data[4]) sticky_clamped = 1'b0;
    end else if (addr == ADDR_SWITCH_SEQ) begin
      switch_seq = data[15:0];
      if (16'(data[15:0] - mb_count) >= 16'h8000) begin
        late = 1'b1;
        pending = 1'b0;
      end else
        pending = 1'b1;
    end
  endfunction

  function automatic bit bank_holds(int bank, int set);
    int slots [6] = '{0, 1, 4, 5, 6, 7};
    for (int i = 0; i < 6; i++)
      if (settings[bank][slots[i]] != (cfg_store[6*set+i] & slot_mask(slots[i]))) return 1'b0;
    return 1'b1;
  endfunction

  // expected frames
  typedef struct {
    int last_cycle;
    int seq;
    int bank;
    bit accepted;
    bit optional;
    int epoch;
    logic [3:0][63:0] beats;
    logic [3:0][63:0] mask;
  } frame_t;

  frame_t expected [$];
  int frames_checked = 0;
  int frames_partial = 0;
  int frames_error = 0;
  int frames_lost = 0;

  function automatic logic [15:0] status_word(logic [15:0] seq, bit lost, bit bank, bit overrun, bit framing);
    return {seq[7:0], 2'b00, lost, bank, 1'b0, overrun, framing, 1'b0};
  endfunction

  function automatic void model_smp_last();
    tag_t tag;
    logic [15:0] seq;
    bit lost;
    bit framing;
    bit overrun;
    bit accepted;
    frame_t frame;
    int mb;
    tag = last_tag.exists(cycle) ? last_tag[cycle] : '{-1, 0, 1'b0, 1'b0};
    last_tag.delete(cycle);
    seq = mb_count;
    mb_count = mb_count + 16'd1;
    lost = have_prev && (cycle - prev_last) < 80;
    framing = smp_beats != 80 || mv_beats != 5;
    overrun = have_accepted && (cycle - accepted_last) < interval;
    accepted = !framing && !overrun;
    if (pending && switch_seq == seq) begin
      active = !active;
      pending = 1'b0;
    end

    // FRAMING, OVERRUN and LOST are set at the end of t(n) + 2.
    schedule_flags(cycle + 3, {2'b00, lost, overrun, framing});

    if (lost) begin
      pending_lost = 1'b1;
      frames_lost++;
    end else begin
      frame.last_cycle = cycle;
      frame.seq = int'(seq);
      frame.bank = int'(active);
      frame.accepted = accepted;
      frame.optional = 1'b0;
      frame.epoch = epoch;
      frame.mask = '1;
      if (!accepted) begin
        frame.beats[0] = {status_word(seq, pending_lost, active, overrun, framing), 16'hFFFF, 32'h0};
        frame.beats[1] = '0;
        frame.beats[2] = '0;
        frame.beats[3] = '1;
        frames_error++;
      end else if (tag.set >= 0 && bank_holds(int'(active), tag.set)) begin
        mb = set_base[tag.set] + tag.index;
        for (int b = 0; b < 4; b++) frame.beats[b] = res_store[4*mb+b];
        frame.beats[0][63:48] |= status_word(seq, pending_lost, active, 1'b0, 1'b0);
      end else begin
        if (tag.must_check)
          fail($sformatf("bench plan: bank %0d does not hold the settings of set %s at sequence %0d",
                         active, (tag.set >= 0) ? set_name[tag.set] : "none", seq));
        frame.beats = '0;
        frame.beats[0][63:48] = status_word(seq, pending_lost, active, 1'b0, 1'b0);
        frame.mask = '0;
        frame.mask[0][63:48] = 16'hFFF6;
        frames_partial++;
      end
      if (accepted) begin
        busy[active]++;
        have_accepted = 1'b1;
        accepted_last = cycle;
      end
      if (tag.bank_free) frame.mask[0][52] = 1'b0;
      expected.push_back(frame);
      pending_lost = 1'b0;
    end
    have_prev = 1'b1;
    prev_last = cycle;
    smp_beats = 0;
    mv_beats = 0;
  endfunction

  // stream driver
  function automatic void drive_inputs();
    smp_beat_t beat;
    mv_beat_t vector;
    bit pin_low;
    bit releasing;
    pin_low = cycle >= rst_fall && cycle < rst_rise;
    releasing = cycle >= rst_rise && cycle < rst_rise + 3;
    rst_n = !pin_low;
    if (cycle == rst_fall) begin
      model_clk_reset();
      smp_plan.delete();
      mv_plan.delete();
      last_tag.delete();
    end

    if (smp_plan.exists(cycle)) begin
      beat = smp_plan[cycle];
      smp_plan.delete(cycle);
    end else begin
      beat.valid = pin_low && junk_bit();
      beat.last = junk_idle && junk_bit();
      beat.data = junk_idle ? {junk32(), junk32(), junk32(), junk32()} : '0;
    end
    if (mv_plan.exists(cycle)) begin
      vector = mv_plan[cycle];
      mv_plan.delete(cycle);
    end else begin
      vector.valid = pin_low && junk_bit();
      vector.data = junk_idle ? {junk32(), junk32()} : '0;
    end
    if (releasing && (beat.valid || vector.valid))
      fail("bench plan: a beat in the three cycles after rst_n rises");

    smp_valid = beat.valid;
    smp_last = beat.last;
    smp_data = beat.data;
    mv_valid = vector.valid;
    mv_data = vector.data;

    // Beats while rst_n is low are ignored by the design.
    if (!pin_low && !releasing) begin
      if (vector.valid) mv_beats++;
      if (beat.valid) begin
        smp_beats++;
        if (beat.last) model_smp_last();
      end
    end
  endfunction

  // result monitor
  bit in_frame = 1'b0;
  int beat_index = 0;
  frame_t current;
  bit current_known = 1'b0;
  int last_frame_start = -1000;
  int frame_starts [$];
  int cut_counts [5] = '{0, 0, 0, 0, 0};
  int cut_from = -1000;
  logic [15:0] last_status_seen = '0;

  function automatic void close_frame_early();
    if (current_known && current.optional && cycle >= cut_from) begin
      cut_counts[beat_index+1]++;
    end else
      fail($sformatf("frame of sequence %0d stopped after %0d beats", current.seq, beat_index + 1));
    in_frame = 1'b0;
  endfunction

  function automatic void start_frame();
    int lat;
    in_frame = 1'b1;
    beat_index = 0;
    if (expected.size() == 0) begin
      fail("a frame started with no macroblock due to report");
      current_known = 1'b0;
      return;
    end
    current = expected.pop_front();
    current_known = 1'b1;
    lat = cycle - current.last_cycle;
    if (latency < 0) begin
      latency = lat;
      if (interval > 0 && lat > interval + 80)
        fail($sformatf("latency %0d exceeds the interval %0d plus 80", lat, interval));
    end else if (lat != latency)
      fail($sformatf("frame of sequence %0d: latency %0d, first frame had %0d", current.seq, lat, latency));
    if (cycle - last_frame_start < 80)
      fail($sformatf("frame of sequence %0d starts %0d cycles after the previous frame", current.seq,
                     cycle - last_frame_start));
    last_frame_start = cycle;
    frame_starts.push_back(cycle);
  endfunction

  function automatic void check_beat();
    logic [63:0] want;
    logic [63:0] mask;
    if (!current_known) begin
      if (beat_index == 3) in_frame = 1'b0;
      return;
    end
    want = current.beats[beat_index];
    mask = current.mask[beat_index];
    if (beat_index == 0) last_status_seen = res_data[63:48];
    if (((res_data ^ want) & mask) != 64'h0)
      fail($sformatf("frame of sequence %0d beat %0d: got %h, expected %h (mask %h)", current.seq, beat_index,
                     res_data, want, mask));
    if (beat_index == 3) begin
      in_frame = 1'b0;
      if (current.optional) cut_counts[4]++;
      else frames_checked++;
      if (current.accepted && current.epoch == epoch) busy[current.bank]--;
    end
  endfunction

  // Outputs mean nothing until the power-up reset has reached them.
  function automatic void monitor_results();
    int due;
    if (cycle < 8) return;
    if (cycle == rst_fall + 3) begin
      cut_from = cycle;
      if (in_frame && current_known) current.optional = 1'b1;
      for (int i = expected.size() - 1; i >= 0; i--)
        if (latency >= 0 && expected[i].last_cycle + latency <= rst_fall + 5) expected[i].optional = 1'b1;
        else expected.delete(i);
    end

    if (res_first && !res_valid) fail("res_first high without res_valid");

    // CLAMPED is set at the end of beat 0, and rst_n clears whatever a cut frame sets after the pin falls.
    if (res_first && res_data[51] && !(cycle > rst_fall && cycle < rst_rise)) schedule_flags(cycle + 1, 5'b10000);
    if (res_valid && cycle >= rst_fall + 4 && cycle < rst_rise + 3)
      fail($sformatf("res_valid high %0d clk cycles after rst_n fell", cycle - rst_fall));
    if (res_valid) begin
      if (res_first) begin
        if (in_frame) close_frame_early();
        start_frame();
      end else if (!in_frame) begin
        fail("res_valid high outside a frame");
      end else
        beat_index++;
      if (in_frame) check_beat();
    end else if (in_frame)
      close_frame_early();

    while (expected.size() > 0) begin
      due = (latency >= 0) ? expected[0].last_cycle + latency : expected[0].last_cycle + interval + 80;
      if (interval == 0 || cycle <= due) break;
      if (expected[0].optional) cut_counts[0]++;
      else fail($sformatf("no frame for sequence %0d (smp_last in cycle %0d)", expected[0].seq, expected[0].last_cycle));
      expected.delete(0);
    end
  endfunction

  // register history, for reads that race with stream events
  localparam int HISTORY = 4096;
  localparam int HISTORY_SLACK = 8;
  logic [31:0] status_history [HISTORY];
  logic [15:0] count_history [HISTORY];
  int history_cycle [HISTORY];

  always @(negedge clk) begin
    apply_flag_events();
    monitor_results();
    drive_inputs();
    status_history[cycle%HISTORY] = model_status();
    count_history[cycle%HISTORY] = mb_count;
    history_cycle[cycle%HISTORY] = cycle;
  end

  // register port master
  localparam int ACK_TIMEOUT = 100;
  int last_write_ack = 0;
  int access_req_cycle = 0;
  int access_ack_cycle = 0;
  int min_gap_seen = 1000;
  int req_low_run = 0;

  function automatic string reg_name(logic [7:0] addr);
    case (addr)
      ADDR_ID: return "ID";
      ADDR_STATUS: return "STATUS";
      ADDR_MB_COUNT: return "MB_COUNT";
      ADDR_SWITCH_SEQ: return "SWITCH_SEQ";
      default: return $sformatf("register %h", addr);
    endcase
  endfunction

  function automatic void check_read(logic [7:0] addr, logic [31:0] value, int from_cycle, int to_cycle);
    logic [31:0] want;
    int low;
    bit match;
    if (addr == ADDR_STATUS || addr == ADDR_MB_COUNT) begin
      low = from_cycle - HISTORY_SLACK;
      if (low <= last_write_ack) low = last_write_ack + 1;
      match = 1'b0;
      for (int t = low; t <= to_cycle; t++) begin
        if (history_cycle[t%HISTORY] != t) continue;
        want = (addr == ADDR_STATUS) ? status_history[t%HISTORY] : {16'b0, count_history[t%HISTORY]};
        if (value == want) match = 1'b1;
      end
      if (!match) fail($sformatf("%s read %h, expected %h", reg_name(addr), value, model_read(addr)));
    end else begin
      want = model_read(addr);
      if (value != want) fail($sformatf("%s read %h, expected %h", reg_name(addr), value, want));
    end
  endfunction

  always @(posedge cfg_clk) begin
    if (cfg_req) begin
      if (req_low_run > 0 && req_low_run < min_gap_seen) min_gap_seen = req_low_run;
      req_low_run = 0;
    end else
      req_low_run++;
  end

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata,
                            output bit acked, input int hold = 0, input bit now = 1'b0, input bit check = 1'b1,
                            input bit apply = 1'b1);
    int waited;
    int count_at_request;
    if (!now) @(negedge cfg_clk);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = we ? data : junk32();
    cfg_req = 1'b1;
    access_req_cycle = cycle;
    count_at_request = int'(mb_count);
    acked = 1'b0;
    rdata = '0;
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req = 1'b0;
        break;
      end
      if (cfg_ack) begin
        acked = 1'b1;
        rdata = cfg_rdata;
        break;
      end
      waited++;
      if (waited == ACK_TIMEOUT) begin
        fail($sformatf("no cfg_ack within %0d cfg_clk cycles for %s of %s", ACK_TIMEOUT, we ? "a write" : "a read",
                       reg_name(addr)));
        cfg_req = 1'b0;
        break;
      end
    end
    if (!acked) return;
    access_ack_cycle = cycle;
    repeat (hold) @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = junk_bit();
    cfg_addr = 8'(junk32());
    cfg_wdata = junk32();
    if (we) begin
      if (apply && addr == ADDR_SWITCH_SEQ && count_at_request != int'(mb_count))
        fail("bench plan: a SWITCH_SEQ write overlapped an smp_last");
      if (apply) model_write(addr, data);
      last_write_ack = cycle;
    end else if (check)
      check_read(addr, rdata, access_req_cycle, access_ack_cycle);
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, addr, data, unused, acked);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, addr, 32'h0, data, acked);
  endtask

  task automatic check_reg(logic [7:0] addr);
    logic [31:0] data;
    read_reg(addr, data);
  endtask

  logic [7:0] register_list [22] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h10, 8'h11, 8'h14, 8'h15, 8'h16, 8'h17,
                                      8'h20, 8'h21, 8'h24, 8'h25, 8'h26, 8'h27,
                                      8'h04, 8'h12, 8'h13, 8'h18, 8'h28, 8'hFF};

  task automatic check_all_registers();
    foreach (register_list[i]) check_reg(register_list[i]);
  endtask

  task automatic write_bank(int bank, int set);
    int slots [6] = '{0, 1, 4, 5, 6, 7};
    for (int i = 0; i < 6; i++) write_reg(bank_addr(bank, slots[i]), cfg_store[6*set+i]);
  endtask

  // register port protocol monitor
  bit req_sampled = 1'b0;
  bit request_open = 1'b0;
  bit ack_before = 1'b0;
  int cfg_reset_cycles = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_reset_cycles++;
    else cfg_reset_cycles = 0;
    if (cfg_req && !req_sampled && cfg_rst_n) request_open = 1'b1;
    req_sampled = cfg_req;
  end

  // The port's reset is synchronized, so an acknowledge may still leave in the first three cycles of cfg_rst_n.
  bit cfg_monitor_on = 1'b0;

  always @(negedge cfg_clk) begin
    if (cfg_ack && cfg_monitor_on) begin
      if (ack_before) fail("cfg_ack high for more than one cfg_clk cycle");
      else if (cfg_reset_cycles > 2) fail("cfg_ack high while cfg_rst_n is low");
      else if (!request_open) fail("cfg_ack without an open request");
      request_open = 1'b0;
    end
    if (cfg_reset_cycles > 2) request_open = 1'b0;
    ack_before = cfg_ack;
  end

  // common steps
  task automatic wait_cycle(int target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_frames_done();
    int limit;
    limit = ((plan_prev_last > cycle) ? plan_prev_last : cycle) + 20000;
    while (cycle <= plan_prev_last + ((latency >= 0) ? latency : interval + 80) + 8 || expected.size() > 0 || in_frame) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail("frames still outstanding after 20000 cycles");
        break;
      end
    end
  endtask

  task automatic power_up();
    logic [31:0] id;
    bit acked;
    repeat (6) @(negedge cfg_clk);
    cfg_monitor_on = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycle(rst_rise + 4);
    reg_access(1'b0, ADDR_ID, 32'h0, id, acked, .check(1'b0));
    lanes = int'(id[7:0]);
    if (id[31:16] != 0 || lanes < 2 || lanes > 4) begin
      fail($sformatf("ID reads %h, LANES must be 2 to 4", id));
      lanes = 4;
    end
    if (id[15:8] != REVISION) fail($sformatf("ID reads %h, REVISION must be %0d", id, REVISION));
    interval = 8 * ((9 + lanes - 1) / lanes + (8 + lanes - 1) / lanes) * 8;
    $display("LANES %0d, interval %0d cycles", lanes, interval);
  endtask

  // The first macroblock after rst_n runs on the reset settings; with no delay it ends as early as the beat rules allow.
  task automatic plan_after_reset(int index, int delay = 0);
    int set;
    load_set("defaults", set);
    if (set < 0) return;
    plan_mb(rst_rise + 3 + 79 + delay, set, index, .mv_place(index % 4));
  endtask

  // Each picture's settings go to the idle bank during the previous picture, then SWITCH_SEQ names its first macroblock.
  task automatic run_pictures(string names []);
    int ids [];
    int first_seq [];
    int first_last [];
    int start_bank;
    int at;
    int mb;
    logic [31:0] status;
    ids = new[names.size()];
    first_seq = new[names.size()];
    first_last = new[names.size()];
    foreach (names[p]) begin
      load_set(names[p], ids[p]);
      if (ids[p] < 0) return;
    end
    start_bank = int'(active);
    write_bank(start_bank, ids[0]);

    at = cycle + 120;
    mb = 0;
    foreach (ids[p]) begin
      first_seq[p] = plan_seq;
      first_last[p] = at;
      for (int i = 0; i < set_size[ids[p]]; i++) begin
        plan_mb(at, ids[p], i, .mv_place(mb % 4));
        at += interval;
        mb++;
      end
    end
    min_frames = mb;

    for (int p = 1; p < names.size(); p++) begin
      wait_cycle(first_last[p-1] + 1);
      for (int poll = 0; poll < 40; poll++) begin
        read_reg(ADDR_STATUS, status);
        if (!status[10]) break;
      end
      if (status[10]) fail("IDLE_BUSY never cleared after the bank switch");
      write_bank((start_bank + p) % 2, ids[p]);
      write_reg(ADDR_SWITCH_SEQ, 32'(first_seq[p]));
      check_reg(ADDR_STATUS);
      if (cycle >= first_last[p] - 8)
        fail($sformatf("settings of picture %s were written too late (cycle %0d, its first smp_last %0d)",
                       names[p], cycle, first_last[p]));
    end
    wait_frames_done();
    check_reg(ADDR_STATUS);
    check_reg(ADDR_MB_COUNT);
  endtask

  // sustained mixed-MV stream at the minimum interval
  task automatic test_workload();
    int set;
    int n;
    int start;
    int spacing;
    load_set("workload", set);
    if (set < 0) return;
    junk_idle = 1'b0;
    write_bank(0, set);
    n = set_size[set];
    start = cycle + 120;
    for (int i = 0; i < 2 * n; i++) plan_mb(start + i * interval, set, i % n, .mv_place(MV_FIRST));
    min_frames = 2 * n;
    wait_frames_done();
    for (int i = 1; i < frame_starts.size(); i++) begin
      spacing = frame_starts[i] - frame_starts[i-1];
      if (spacing != interval) fail($sformatf("frames %0d and %0d are %0d cycles apart, smp_last %0d", i - 1, i,
                                              spacing, interval));
    end
    if (frame_starts.size() >= 2)
      $display("FIGURE mb_cycles %0d", (frame_starts[$] - frame_starts[0]) / (frame_starts.size() - 1));
  endtask

  task automatic test_switch();
    run_pictures('{"m0r0", "m1r1", "m2r0", "m3r1", "m3r0", "m2r1", "m1r0", "m0r1"});
  endtask

  // The class-pair tables and the block offset set each run in both banks.
  task automatic test_directed();
    run_pictures('{"clamp", "rate", "satur", "bounds", "wrap", "classes", "complement", "complement", "classes",
                   "offsets", "offsets"});
  endtask

  // register port: defaults, both banks, W1C, gaps, SWITCH_SEQ
  task automatic test_regs();
    int set;
    int at;
    int slots [6] = '{0, 1, 4, 5, 6, 7};
    logic [31:0] pattern [2][6];
    logic [31:0] data;
    bit acked;
    int frames;
    int race_seq;
    int swapped;
    int too_late;
    bit was_active;
    logic [7:0] ignored [14] = '{8'h00, 8'h02, 8'h04, 8'h0F, 8'h12, 8'h13, 8'h18, 8'h1F, 8'h22, 8'h23, 8'h28, 8'h30,
                                 8'h80, 8'hFF};

    swapped = 0;
    too_late = 0;

    // defaults after reset
    check_all_registers();

    // both banks, each bit both ways
    for (int b = 0; b < 2; b++) for (int i = 0; i < 6; i++) pattern[b][i] = random_word();
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 2; b++) for (int i = 0; i < 6; i++)
        write_reg(bank_addr(b, slots[i]), round ? ~pattern[b][i] : pattern[b][i]);
      for (int b = 0; b < 2; b++) for (int i = 0; i < 6; i++) check_reg(bank_addr(b, slots[i]));
    end

    // read-only and unmapped addresses ignore writes
    foreach (ignored[i]) write_reg(ignored[i], 32'hFFFF_FFFF);
    check_all_registers();

    // a master that holds cfg_req gets one acknowledge
    reg_access(1'b1, bank_addr(0, SLOT_LAMBDA), 32'h0000_5A5A, data, acked, .hold(12));
    check_reg(bank_addr(0, SLOT_LAMBDA));
    reg_access(1'b0, bank_addr(1, SLOT_TABLE), 32'h0, data, acked, .hold(3));
    if (min_gap_seen != 1) fail($sformatf("bench: shortest cfg_req gap was %0d cycles, not 1", min_gap_seen));

    load_set("m3r0", set);
    if (set < 0) return;
    write_bank(0, set);
    write_bank(1, set);

    // SWITCH_SEQ arithmetic around the half range
    write_reg(ADDR_SWITCH_SEQ, 32'h0000_8000);
    check_reg(ADDR_STATUS);
    write_reg(ADDR_SWITCH_SEQ, 32'h0000_7FFF);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_SWITCH_SEQ);
    write_reg(ADDR_STATUS, 32'h8);
    check_reg(ADDR_STATUS);

    // armed switch at sequence 2, then the same write once it has passed
    write_reg(ADDR_SWITCH_SEQ, 32'(plan_seq + 2));
    check_reg(ADDR_STATUS);
    at = cycle + 120;
    for (int i = 0; i < 4; i++) plan_mb(at + i * interval, set, i, .mv_place(i));
    frames = 4;
    wait_cycle(at + 2 * interval + 1);
    check_reg(ADDR_STATUS);
    write_reg(ADDR_SWITCH_SEQ, 32'(plan_seq - 2));
    check_reg(ADDR_STATUS);
    check_reg(ADDR_SWITCH_SEQ);
    wait_frames_done();
    write_reg(ADDR_STATUS, 32'h8);

    // a second write replaces the armed one
    write_reg(ADDR_SWITCH_SEQ, 32'(plan_seq + 3));
    write_reg(ADDR_SWITCH_SEQ, 32'(plan_seq + 1));
    check_reg(ADDR_STATUS);
    at = cycle + 120;
    for (int i = 0; i < 5; i++) plan_mb(at + i * interval, set, i, .mv_place(MV_EARLY));
    frames += 5;
    wait_frames_done();
    check_reg(ADDR_STATUS);

    // switch on the very next macroblock
    write_reg(ADDR_SWITCH_SEQ, 32'(plan_seq));
    at = cycle + 120;
    plan_mb(at, set, 0);
    plan_mb(at + interval, set, 1);
    frames += 2;
    wait_frames_done();

    // IDLE_BUSY: an overrun macroblock switches banks while the previous one is still in flight
    write_reg(ADDR_SWITCH_SEQ, 32'(plan_seq + 1));
    at = cycle + 120;
    plan_mb(at, set, 2);
    plan_mb(at + 90, set, 3, .mv_place(MV_EARLY));
    frames += 2;
    wait_cycle(at + 96);
    if (busy[!active] == 0) fail("bench: the idle bank is not busy where the test needs it");
    check_reg(ADDR_STATUS);
    wait_frames_done();
    check_reg(ADDR_STATUS);

    // SWITCH_SEQ written as its own macroblock's smp_last arrives
    write_reg(ADDR_STATUS, 32'h8);
    for (int offset = -36; offset <= 4; offset += 2) begin
      at = cycle + 120;
      race_seq = plan_seq;
      was_active = active;
      plan_mb(at, set, (offset + 40) / 2, .bank_free(1'b1));
      frames++;
      wait_cycle(at + offset);
      reg_access(1'b1, ADDR_SWITCH_SEQ, 32'(race_seq), data, acked, .apply(1'b0));
      wait_frames_done();
      reg_access(1'b0, ADDR_STATUS, 32'h0, data, acked, .check(1'b0));
      if (data[8] != was_active && !data[3] && !data[9]) swapped++;
      else if (data[8] == was_active && data[3] && !data[9]) too_late++;
      else fail($sformatf("SWITCH_SEQ written near its smp_last left STATUS %h (ACTIVE was %0d)", data, was_active));
      if (last_status_seen[4] != data[8])
        fail($sformatf("frame of sequence %0d used bank %0d, STATUS shows %0d", race_seq, last_status_seen[4], data[8]));
      active = data[8];
      late = data[3];
      pending = 1'b0;
      switch_seq = 16'(race_seq);
      write_reg(ADDR_STATUS, 32'h8);
    end
    $display("SWITCH_SEQ against its own smp_last: %0d in time, %0d late", swapped, too_late);
    if (swapped == 0 || too_late == 0) fail("bench: the SWITCH_SEQ race sweep did not reach both outcomes");

    // sticky flags: framing, lost and late join the overrun above
    at = cycle + 120;
    plan_mb(at, set, 0);
    plan_mb(at + interval, set, 1, .smp_count(79));
    plan_mb(at + 2 * interval, set, 2);
    plan_mb(at + 2 * interval + 5, set, 3, .smp_count(5), .mv_count(0), .must_check(1'b0));
    plan_mb(at + 3 * interval, set, 3);
    frames += 4;
    wait_frames_done();
    write_reg(ADDR_SWITCH_SEQ, 32'(plan_seq - 1));
    check_reg(ADDR_STATUS);
    if ((model_status() & 32'hF) != 32'hF) fail("bench: not every sticky flag is set before the W1C checks");

    // W1C one bit at a time, and no effect on read-only bits
    write_reg(ADDR_STATUS, 32'h1);
    check_reg(ADDR_STATUS);
    write_reg(ADDR_STATUS, 32'h0);
    check_reg(ADDR_STATUS);
    write_reg(ADDR_STATUS, 32'h0000_0700);
    check_reg(ADDR_STATUS);
    write_reg(ADDR_STATUS, 32'hA);
    check_reg(ADDR_STATUS);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_MB_COUNT);
    check_reg(ADDR_SWITCH_SEQ);
    min_frames = frames;
  endtask

  // CLAMPED as the case files give it, on top of the model's own read check
  task automatic expect_clamped(bit want, string cause);
    logic [31:0] data;
    read_reg(ADDR_STATUS, data);
    if (data[4] != want) fail($sformatf("STATUS %h after %s: CLAMPED %0d, expected %0d", data, cause, data[4], want));
  endtask

  function automatic bit case_clamp(int set, int index);
    logic [63:0] beat;
    beat = res_store[4*(set_base[set]+index)];
    return beat[51];
  endfunction

  // An error smp_last placed against beat 0 of a clamped frame. Pass 0 has FRAMING alone, pass 1 is LOST (and so
  // FRAMING, being short) 30 cycles behind an accepted macroblock. OVERRUN cannot be placed here, because beat 0
  // comes more than the interval after the clamped macroblock, the last one accepted. The register access is
  // requested about phase cycles after beat 0, a read of STATUS or a W1C write of the flags of both events.
  localparam int RACE_PHASE_LOW = -13;
  localparam int RACE_PHASE_HIGH = -4;
  localparam int RACE_LOST_GAP = 30;

  bit race_possible [32];
  bit race_seen [32];

  task automatic flag_race(int set, int pass, int offset, bit write, int phase, int index);
    int lead;
    int request;
    int beat0;
    int at;
    int low;
    int high;
    bit match;
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] final_status;
    logic [31:0] want;
    bit acked;

    // Plan both macroblocks so that the access can be requested on a cfg_clk edge about phase cycles after beat 0.
    mask = (pass == 0) ? 32'h11 : 32'h15;
    lead = (latency + 100 + RACE_PHASE_HIGH) / 4 + 1;
    wait_cycle(plan_prev_last + 20);
    forever begin
      @(negedge cfg_clk);
      request = int'($floor(($realtime + 2.0 * CFG_HALF_PERIOD * lead) / clk_period + 0.5));
      beat0 = request - phase;
      at = beat0 - latency;
      if (at - 79 > plan_prev_last && at - accepted_last >= interval) break;
    end
    plan_mb(at, set, index % 4);
    if (pass == 0) begin
      plan_mb(beat0 + offset, set, 4, .smp_count(79));
    end else begin
      if (beat0 + offset - RACE_LOST_GAP - at < interval) fail("bench plan: the macroblock before the lost one overruns");
      plan_mb(beat0 + offset - RACE_LOST_GAP, set, 4);
      plan_mb(beat0 + offset, set, 4, .smp_count(RACE_LOST_GAP), .mv_count(0));
    end
    repeat (lead) @(negedge cfg_clk);
    reg_access(write, ADDR_STATUS, mask, data, acked, .now(1'b1), .check(1'b0), .apply(1'b0));
    low = access_req_cycle;
    high = access_ack_cycle;
    if (!acked) return;
    wait_cycle(((high > beat0 + 8) ? high : beat0 + 8) + 1);

    // A read must equal the model in one cycle between its request and its acknowledge. A W1C write clears the
    // flags that the model holds in the cycle in which it executes, and flags set at its end or later stay.
    if (!write) begin
      match = 1'b0;
      for (int t = low; t <= high; t++) if (status_history[t%HISTORY] == data) match = 1'b1;
      if (!match) fail($sformatf("STATUS read %h, no cycle from %0d to %0d holds it (beat 0 in %0d, smp_last in %0d)",
                                 data, low, high, beat0, beat0 + offset));
      race_seen[data[4:0]] = 1'b1;
      for (int t = beat0 - 4; t <= beat0 + 8; t++) race_possible[status_history[t%HISTORY][4:0]] = 1'b1;
    end else begin
      reg_access(1'b0, ADDR_STATUS, 32'h0, final_status, acked, .check(1'b0));
      match = 1'b0;
      for (int t = low; t <= high; t++) begin
        want = model_status() & ~(mask & status_history[t%HISTORY]);
        if (final_status == want) match = 1'b1;
      end
      if (!match) fail($sformatf("STATUS %h after a W1C of %h in cycles %0d to %0d (beat 0 in %0d, smp_last in %0d)",
                                 final_status, mask, low, high, beat0, beat0 + offset));
      race_seen[final_status[4:0] & mask[4:0]] = 1'b1;
      for (int t = beat0 - 4; t <= beat0 + 8; t++)
        race_possible[model_status() & ~(mask & status_history[t%HISTORY]) & mask] = 1'b1;
    end
    write_reg(ADDR_STATUS, 32'h1F);
  endtask

  function automatic bit race_covered();
    foreach (race_possible[flags]) if (race_possible[flags] && !race_seen[flags]) return 1'b0;
    return 1'b1;
  endfunction

  // Every flag combination that the model holds around beat 0 must be seen by some access of the sweep, which
  // tells apart set times one cycle apart where the window of a single access cannot. The crossing takes a cycle
  // more or less with the phase of cfg_clk, so a sweep that misses a combination runs again, twice at most.
  task automatic flag_race_sweep(int set, int pass, int offset, bit write, ref int frames);
    string event_name;
    string access;
    string seen;
    int rounds;
    event_name = (pass == 0) ? "FRAMING" : "LOST";
    access = write ? "W1C" : "read";
    race_possible = '{default: 1'b0};
    race_seen = '{default: 1'b0};
    rounds = 0;
    while (rounds == 0 || (rounds < 3 && !race_covered())) begin
      for (int phase = RACE_PHASE_LOW; phase <= RACE_PHASE_HIGH; phase++) begin
        flag_race(set, pass, offset, write, phase, phase - RACE_PHASE_LOW);
        frames += 2;
      end
      rounds++;
    end
    seen = "";
    foreach (race_seen[flags]) begin
      if (race_seen[flags]) seen = {seen, $sformatf(" %02h", flags)};
      if (race_possible[flags] && !race_seen[flags])
        fail($sformatf("%s smp_last %0d cycles from beat 0: no %s gave flags %02h, which the model holds",
                       event_name, offset, access, flags));
    end
    $display("%s smp_last at beat 0 %s%0d, flags after each %s:%s (%0d sweeps)", event_name, (offset < 0) ? "-" : "+",
             (offset < 0) ? -offset : offset, access, seen, rounds);
  endtask

  // STATUS CLAMPED and ID REVISION
  task automatic test_clamped();
    int mixed;
    int clamp;
    int single [3];
    int at;
    int first;
    int frames;
    int mode3_bank;
    int kept;
    int cleared;
    int acked_early;
    int requested_late;
    int request;
    int acknowledge;
    logic [31:0] data;
    logic [31:0] id_writes [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0304, 32'hA5A5_5A5A};
    bit acked;

    load_set("m3r0", mixed);
    load_set("clamp", clamp);
    foreach (single[m]) load_set($sformatf("clampm%0d", m), single[m]);
    if (mixed < 0 || clamp < 0 || single[0] < 0 || single[1] < 0 || single[2] < 0) return;
    if (case_clamp(mixed, 0) || case_clamp(mixed, 1) || case_clamp(mixed, 2) || !case_clamp(mixed, 3))
      fail("bench: set m3r0 no longer has CLAMP only in macroblock 3");
    if (!case_clamp(clamp, 0) || !case_clamp(clamp, 1) || !case_clamp(clamp, 2) || !case_clamp(clamp, 3)
        || case_clamp(clamp, 4))
      fail("bench: set clamp no longer has CLAMP in macroblocks 0 to 3 only");
    foreach (single[m]) for (int i = 0; i < 4; i++)
      if (case_clamp(single[m], i)) fail($sformatf("bench: set clampm%0d has CLAMP in macroblock %0d", m, i));

    // The power-up macroblock (defaults 2) has a clamped window.
    expect_clamped(1'b1, "the clamped macroblock after power-up");
    write_reg(ADDR_STATUS, 32'h10);
    expect_clamped(1'b0, "its W1C");

    // ID
    read_reg(ADDR_ID, data);
    if (data != 32'h0000_0102) fail($sformatf("ID reads %h, expected REVISION 1 and LANES 2", data));
    foreach (id_writes[i]) begin
      write_reg(ADDR_ID, id_writes[i]);
      read_reg(ADDR_ID, data);
      if (data != 32'h0000_0102) fail($sformatf("ID reads %h after a write of %h", data, id_writes[i]));
    end
    check_all_registers();

    // mode 3, unclamped and then clamped, with reads racing the clamped frame
    write_bank(0, mixed);
    frames = 0;
    at = cycle + 120;
    for (int i = 0; i < 3; i++) plan_mb(at + i * interval, mixed, i, .mv_place(i));
    frames += 3;
    wait_frames_done();
    expect_clamped(1'b0, "unclamped mode 3 frames");
    at = cycle + 120;
    plan_mb(at, mixed, 3);
    frames++;
    wait_cycle(at + latency - 40);
    while (cycle < at + latency + 40) check_reg(ADDR_STATUS);
    wait_frames_done();
    expect_clamped(1'b1, "a clamped mode 3 frame");

    // W1C: zero, the other bits and everything but bit 4 leave it
    write_reg(ADDR_STATUS, 32'h0);
    expect_clamped(1'b1, "a STATUS write of 0");
    write_reg(ADDR_STATUS, 32'hF);
    expect_clamped(1'b1, "W1C of FRAMING to LATE");
    write_reg(ADDR_STATUS, 32'hFFFF_FFEF);
    expect_clamped(1'b1, "W1C of every bit but 4");
    write_reg(ADDR_STATUS, 32'h10);
    expect_clamped(1'b0, "W1C of bit 4");
    write_reg(ADDR_STATUS, 32'h10);
    expect_clamped(1'b0, "a second W1C of bit 4");
    at = cycle + 120;
    plan_mb(at, mixed, 3, .mv_place(MV_SPREAD));
    frames++;
    wait_frames_done();
    expect_clamped(1'b1, "a second clamped frame");
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_clamped(1'b0, "W1C of all bits");

    // modes 0 to 2, with the vectors that clamp in mode 3
    foreach (single[m]) begin
      write_bank(0, single[m]);
      at = cycle + 120;
      for (int i = 0; i < 4; i++) plan_mb(at + i * interval, single[m], i, .mv_place(i));
      frames += 4;
      wait_frames_done();
      expect_clamped(1'b0, $sformatf("mode %0d frames of windows that clamp in mode 3", m));
    end

    // error frames of clamped macroblocks: framing, then overrun behind an unclamped one
    write_bank(0, clamp);
    at = cycle + 120;
    plan_mb(at, clamp, 0, .smp_count(79));
    plan_mb(at + interval, clamp, 4);
    plan_mb(at + interval + 100, clamp, 1, .mv_place(MV_EARLY));
    plan_mb(at + 2 * interval + 90, clamp, 2, .mv_count(6));
    frames += 4;
    wait_frames_done();
    expect_clamped(1'b0, "error frames of clamped macroblocks");
    write_reg(ADDR_STATUS, 32'h7);
    at = cycle + 120;
    plan_mb(at, clamp, 1);
    frames++;
    wait_frames_done();
    expect_clamped(1'b1, "the same clamped macroblock accepted");
    write_reg(ADDR_STATUS, 32'h10);

    // Picture switches between the mode 3 bank and a mode 1 bank, macroblocks at the interval. Frames come
    // LAT after their smp_last, so each check waits for the end of its frame.
    mode3_bank = int'(active);
    write_bank(mode3_bank, clamp);
    write_bank(1 - mode3_bank, single[1]);
    first = plan_seq;
    write_reg(ADDR_SWITCH_SEQ, 32'(first + 1));
    at = cycle + 120;
    plan_mb(at, clamp, 0);
    plan_mb(at + interval, single[1], 1);
    plan_mb(at + 2 * interval, single[1], 2);
    plan_mb(at + 3 * interval, clamp, 3);
    frames += 4;
    wait_cycle(at + interval + 4);
    write_reg(ADDR_SWITCH_SEQ, 32'(first + 3));
    wait_cycle(at + latency + 6);
    expect_clamped(1'b1, "the last mode 3 frame before the switch");
    write_reg(ADDR_STATUS, 32'h10);
    wait_cycle(at + interval + latency + 6);
    expect_clamped(1'b0, "the first mode 1 frame after the switch");
    wait_cycle(at + 2 * interval + latency + 6);
    expect_clamped(1'b0, "the last mode 1 frame, with the clamped macroblock of the mode 3 bank accepted");
    wait_cycle(at + 3 * interval + latency + 6);
    expect_clamped(1'b1, "the first mode 3 frame after the switch back");
    wait_frames_done();
    if (int'(active) != mode3_bank) fail("bench: the mode 3 bank is not active after the switch back");

    // W1C of bit 4 swept across beat 0 of a clamped frame. A write acknowledged before beat 0 must leave the
    // flag set, and one requested after it must clear it; in between either order is legal.
    kept = 0;
    cleared = 0;
    acked_early = 0;
    requested_late = 0;
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int offset = -40; offset <= 6; offset++) begin
      at = cycle + 120;
      plan_mb(at, clamp, (offset + 40) % 4);
      frames++;
      wait_cycle(at + latency + offset);
      reg_access(1'b1, ADDR_STATUS, 32'h10, data, acked, .apply(1'b0));
      request = access_req_cycle;
      acknowledge = access_ack_cycle;
      wait_frames_done();
      reg_access(1'b0, ADDR_STATUS, 32'h0, data, acked, .check(1'b0));
      if ((data & ~32'h10) != (model_status() & ~32'h10))
        fail($sformatf("STATUS %h after a W1C of bit 4 near beat 0, other bits expected %h", data, model_status()));
      if (acknowledge < at + latency && !data[4])
        fail($sformatf("W1C acknowledged in cycle %0d cleared CLAMPED set by beat 0 in cycle %0d",
                       acknowledge, at + latency));
      if (request > at + latency && data[4])
        fail($sformatf("W1C requested in cycle %0d left CLAMPED set by beat 0 in cycle %0d", request, at + latency));
      if (acknowledge < at + latency) acked_early++;
      if (request > at + latency) requested_late++;
      if (data[4]) kept++;
      else cleared++;
      sticky_clamped = data[4];
      write_reg(ADDR_STATUS, 32'h10);
    end
    $display("W1C of CLAMPED swept across beat 0: %0d left set, %0d cleared; %0d acknowledged before it, %0d requested after",
             kept, cleared, acked_early, requested_late);
    if (acked_early == 0 || requested_late == 0) fail("bench: the W1C sweep did not reach both sides of beat 0");

    // error flags set between beat 0 and the cycles around it
    write_reg(ADDR_STATUS, 32'h1F);
    for (int pass = 0; pass < 2; pass++)
      for (int offset = -3; offset <= 1; offset++)
        for (int write = 0; write < 2; write++) flag_race_sweep(clamp, pass, offset, write, frames);
    wait_cycle(accepted_last + interval);

    // rst_n clears the flag, also when it cuts a clamped frame at beat 0
    at = cycle + 120;
    plan_mb(at, clamp, 0);
    frames++;
    wait_frames_done();
    expect_clamped(1'b1, "a clamped frame before rst_n");
    reset_clk(cycle + 20, 16);
    wait_cycle(rst_rise + 4);
    expect_clamped(1'b0, "rst_n");
    check_all_registers();
    write_bank(0, clamp);
    at = cycle + 120;
    plan_mb(at, clamp, 3);
    reset_clk(at + latency - 1, 16);
    wait_cycle(rst_fall + 1);
    plan_after_reset(2);
    frames++;
    wait_cycle(rst_rise + 4);
    expect_clamped(1'b0, "rst_n falling one cycle before beat 0 of a clamped frame");
    wait_frames_done();
    expect_clamped(1'b1, "the clamped macroblock after rst_n");
    min_frames = frames;
  endtask

  // overruns, lost frames and framing errors
  task automatic test_errors();
    int set;
    int at;
    int n;
    int frames;
    int lost_gap [4] = '{1, 2, 3, 79};
    load_set("m3r1", set);
    if (set < 0) return;
    write_bank(0, set);
    write_bank(1, set);
    frames = 0;

    // overrun, then an accepted macroblock at the interval with its vectors right after the overrun
    at = cycle + 120;
    plan_mb(at, set, 0);
    plan_mb(at + 160, set, 1, .mv_place(MV_EARLY));
    plan_mb(at + interval, set, 2, .mv_place(MV_EARLY));
    frames += 3;

    // a run of overruns 80 cycles apart
    at += interval;
    n = 0;
    for (int k = 1; at + 80 * (k + 1) <= at + interval; k++) begin
      plan_mb(at + 80 * k, set, k, .mv_place(MV_EARLY));
      n = k;
    end
    plan_mb(at + interval, set, 3, .mv_place(MV_EARLY));
    frames += n + 1;

    // one cycle short of the interval
    at += interval;
    plan_mb(at + interval - 1, set, 0, .mv_place(MV_SPREAD));
    plan_mb(at + interval + 79, set, 1, .mv_place(MV_EARLY));
    frames += 2;
    wait_frames_done();
    check_reg(ADDR_STATUS);
    write_reg(ADDR_STATUS, 32'h2);
    check_reg(ADDR_STATUS);

    // smp_last 1, 2, 3 and 79 cycles after a good macroblock
    foreach (lost_gap[i]) begin
      at = cycle + 120;
      plan_mb(at, set, i);
      plan_mb(at + lost_gap[i], set, i + 1, .smp_count(lost_gap[i]), .mv_count((lost_gap[i] < 5) ? lost_gap[i] : 5),
              .mv_place(MV_EARLY), .must_check(1'b0));
      plan_mb(at + interval, set, i + 2, .mv_place((i % 2) ? MV_EARLY : MV_LATE));
      frames += 2;
      wait_frames_done();
      check_reg(ADDR_STATUS);
      write_reg(ADDR_STATUS, 32'h7);
      check_reg(ADDR_STATUS);
    end

    // two lost in a row, and a lost one right after an overrun frame
    at = cycle + 120;
    plan_mb(at, set, 0);
    plan_mb(at + 1, set, 1, .smp_count(1), .mv_count(0), .must_check(1'b0));
    plan_mb(at + 2, set, 1, .smp_count(1), .mv_count(0), .must_check(1'b0));
    plan_mb(at + interval, set, 2);
    plan_mb(at + interval + 100, set, 3, .mv_place(MV_EARLY));
    plan_mb(at + interval + 101, set, 3, .smp_count(1), .mv_count(0), .must_check(1'b0));
    plan_mb(at + 2 * interval, set, 0);
    frames += 4;
    wait_frames_done();
    write_reg(ADDR_STATUS, 32'h7);

    // wrong beat counts, each followed by a good macroblock
    at = cycle + 120;
    plan_mb(at, set, 0);
    plan_mb(at + interval, set, 1, .smp_count(79));
    plan_mb(at + 2 * interval, set, 2);
    plan_mb(at + 3 * interval, set, 3, .smp_count(81));
    plan_mb(at + 4 * interval, set, 0, .mv_place(MV_SPREAD));
    plan_mb(at + 5 * interval, set, 1, .mv_count(4));
    plan_mb(at + 6 * interval, set, 2, .mv_place(MV_EARLY));
    plan_mb(at + 7 * interval, set, 3, .mv_count(6));
    plan_mb(at + 8 * interval, set, 0);
    plan_mb(at + 9 * interval, set, 1, .mv_count(0));
    plan_mb(at + 10 * interval, set, 2, .mv_place(MV_FIRST));
    frames += 11;
    wait_frames_done();
    check_reg(ADDR_STATUS);
    check_reg(ADDR_MB_COUNT);
    min_frames = frames;
  endtask

  // resets from random points of traffic
  task automatic test_resets();
    int set;
    int defaults;
    int at;
    int fall;
    int frames;
    int offset;
    logic [31:0] value;
    logic [31:0] data;
    bit acked;
    load_set("m3r1", set);
    if (set < 0) return;
    write_bank(0, set);
    write_bank(1, set);
    frames = 0;
    at = cycle + 120;
    for (int i = 0; i < 3; i++) plan_mb(at + i * interval, set, i);
    frames += 3;
    wait_frames_done();

    // rst_n alone in mid-traffic, with a SWITCH_SEQ write requested while it is low
    at = cycle + 120;
    for (int i = 0; i < 6; i++) plan_mb(at + i * interval, set, i, .mv_place(i % 4));
    fall = at - 80 + random_range(0, 4 * interval);
    reset_clk(fall, 16);
    $display("rst_n alone falls in cycle %0d, %0d cycles after the first smp_last of the stream", fall, fall - at);
    wait_cycle(fall + 1);
    plan_after_reset(1);
    frames++;
    wait_cycle(fall + 5);
    reg_access(1'b1, ADDR_SWITCH_SEQ, 32'h0, data, acked);
    if (acked && access_ack_cycle < rst_rise)
      fail($sformatf("write requested during rst_n acknowledged in cycle %0d, before rst_n rose in %0d",
                     access_ack_cycle, rst_rise));

    // The first macroblock after the reset takes bank 1, so no accepted macroblock uses the idle bank 0.
    wait_cycle(rst_rise + 3 + 79 + 1);
    check_reg(ADDR_STATUS);
    check_all_registers();
    write_bank(0, set);
    write_reg(ADDR_SWITCH_SEQ, 32'(plan_seq));
    at = cycle + 120;
    for (int i = 0; i < 3; i++) plan_mb(at + i * interval, set, i + 1);
    frames += 3;
    wait_frames_done();

    // cfg_rst_n alone in mid-traffic, with a write in flight to the idle bank
    at = cycle + 120;
    for (int i = 0; i < 4; i++) plan_mb(at + i * interval, set, i, .mv_place(MV_EARLY));
    frames += 4;
    wait_cycle(at - 80 + random_range(0, 2 * interval));
    value = random_word();
    offset = random_range(0, 7);
    $display("cfg_rst_n alone falls %0d cfg_clk cycles into a write, in cycle %0d", offset, cycle);
    fork
      reg_access(1'b1, bank_addr(1, SLOT_TABLE + 1), value, data, acked);
      begin
        @(negedge cfg_clk);
        repeat (offset) @(negedge cfg_clk);
        pulse_cfg_reset();
        reg_access(1'b0, bank_addr(0, SLOT_LAMBDA), 32'h0, data, acked, .now(1'b1));
      end
    join
    check_written_either(bank_addr(1, SLOT_TABLE + 1), 32'h0, value);
    check_all_registers();
    wait_frames_done();

    // both resets together, then an access in the first cfg_clk cycle after cfg_rst_n rises
    at = cycle + 120;
    for (int i = 0; i < 5; i++) plan_mb(at + i * interval, set, i, .mv_place(MV_SPREAD));
    fall = at - 80 + random_range(0, 3 * interval);
    reset_clk(fall, 16);
    $display("both resets fall in cycle %0d, %0d cycles after the first smp_last of the stream", fall, fall - at);
    frames += 2;
    fork
      begin
        wait_cycle(fall - random_range(0, 8));
        read_reg(ADDR_MB_COUNT, data);
      end
      begin
        wait_cycle(fall);
        cfg_rst_n = 1'b0;
        wait_cycle(fall + 1);
        plan_short_after_reset();
        wait_reset_cycles();
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    value = random_word() & 32'hFFFF;
    reg_access(1'b1, bank_addr(1, SLOT_LAMBDA), value, data, acked, .now(1'b1));
    check_all_registers();
    write_bank(1, set);
    write_reg(ADDR_SWITCH_SEQ, 32'(plan_seq));
    at = cycle + 120;
    for (int i = 0; i < 2; i++) plan_mb(at + i * interval, set, i);
    frames += 2;
    wait_frames_done();

    // rst_n at each beat of a frame, each time followed by a good macroblock right after the reset
    load_set("defaults", defaults);
    if (defaults < 0) return;
    at = cycle + 120;
    plan_mb(at, set, 0);
    for (int k = -1; k <= 5; k++) begin
      reset_clk(at + latency + k - 3, 16);
      wait_cycle(rst_fall + 1);
      if (k < 0) begin
        wait_cycle(rst_rise + 4);
        check_all_registers();
        at = cycle + 120;
      end else
        at = rst_rise + 3 + 79 + 60 * k;
      plan_mb(at, defaults, (k + 1) % 4);
      if (k == 5) begin
        plan_mb(at + interval, defaults, 0);
        frames += 2;
      end
      wait_cycle(rst_rise + 4);
    end
    wait_frames_done();
    $display("cut frames by beats sent: %0d %0d %0d %0d %0d", cut_counts[0], cut_counts[1], cut_counts[2],
             cut_counts[3], cut_counts[4]);
    for (int b = 1; b <= 3; b++) if (cut_counts[b] == 0) fail($sformatf("no frame was cut after %0d beats", b));
    min_frames = frames;
  endtask

  // A framing error 5 beats after the reset still has a frame, and the good macroblock 80 cycles later is accepted.
  task automatic plan_short_after_reset();
    int set;
    load_set("defaults", set);
    if (set < 0) return;
    plan_mb(rst_rise + 3 + 4, set, 2, .smp_count(5), .mv_count(2), .mv_place(MV_FIRST), .must_check(1'b0));
    plan_mb(rst_rise + 3 + 4 + 80, set, 2, .mv_place(MV_SPREAD));
  endtask

  // cfg_rst_n low for exactly four sampling edges
  task automatic wait_reset_cycles();
    int edges;
    edges = 0;
    while (edges < 4) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) edges++;
    end
  endtask

  task automatic pulse_cfg_reset();
    cfg_rst_n = 1'b0;
    wait_reset_cycles();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // A register whose write may or may not have landed reads one of two values; the model takes the one read.
  task automatic check_written_either(logic [7:0] addr, logic [31:0] either, logic [31:0] other);
    logic [31:0] data;
    bit acked;
    int bank;
    reg_access(1'b0, addr, 32'h0, data, acked, .check(1'b0));
    bank = addr_bank(addr);
    other &= slot_mask(int'(addr[2:0]));
    either &= slot_mask(int'(addr[2:0]));
    if (data != either && data != other)
      fail($sformatf("%s read %h, expected %h or %h", reg_name(addr), data, either, other));
    else if (bank >= 0)
      settings[bank][addr[2:0]] = data;
  endtask

  // resets at every offset of a register transfer
  localparam int KIND_CLK = 0;
  localparam int KIND_CFG = 1;
  localparam int KIND_BOTH = 2;

  task automatic test_crossing();
    int set;
    int at;
    int span;
    int handshake;
    int iteration;
    load_set("m3r0", set);
    if (set < 0) return;
    write_bank(0, set);
    at = cycle + 120;
    plan_mb(at, set, 0);
    plan_mb(at + interval, set, 1);
    wait_frames_done();

    write_reg(bank_addr(1, SLOT_LAMBDA), 32'h1);
    handshake = access_ack_cycle - access_req_cycle;
    span = 2 * handshake + 8;
    $display("register transfer: cfg_ack %0d clk cycles after cfg_req; offsets swept up to %0d", handshake, span);

    iteration = 0;
    for (int kind = KIND_CLK; kind <= KIND_BOTH; kind++)
      for (int offset = (kind == KIND_CLK) ? -10 : 0; offset <= span; offset++)
        for (int write = (offset % 2 == 0) ? 0 : 1; write < 2; write++) begin
          crossing_case(kind, offset, write == 1, iteration);
          iteration++;
        end
    $display("crossing cases %0d", iteration);
    check_all_registers();
    write_bank(0, set);
    at = cycle + 120;
    plan_mb(at, set, 2);
    plan_mb(at + interval, set, 3);
    wait_frames_done();
    min_frames = 4;
  endtask

  task automatic crossing_case(int kind, int offset, bit write, int iteration);
    logic [7:0] target;
    logic [7:0] other;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] flight_data;
    logic [31:0] data;
    logic [31:0] follow;
    int fall;
    int request;
    int flight_ack;
    bit flight_acked;
    bit acked;
    target = bank_addr(iteration % 2, SLOT_TABLE + iteration % 4);
    other = bank_addr((iteration + 1) % 2, SLOT_LAMBDA);
    value = {8'(iteration), 8'(kind), 16'(offset + 100)} ^ 32'h5A00_00A5;
    old_value = model_read(target);
    follow = {16'h0, 8'(iteration), 8'h3C};
    fall = 0;
    request = 0;
    flight_ack = 0;

    // A negative offset raises the request that many cycles after rst_n falls.
    fork
      begin
        if (offset <= 0) begin
          while (fall == 0) @(negedge clk);
          wait_cycle(fall - offset);
        end
        @(negedge cfg_clk);
        request = cycle;
        reg_access(write, target, value, flight_data, flight_acked, .now(1'b1), .check(1'b0));
        if (flight_acked) flight_ack = access_ack_cycle;
      end
      begin
        if (offset <= 0) fall = cycle + 4;
        else begin
          while (request == 0) @(negedge clk);
          fall = (request + offset > cycle) ? request + offset : cycle + 1;
        end
        if (kind != KIND_CFG) reset_clk(fall, 16);
        wait_cycle(fall);
        if (kind != KIND_CLK) pulse_cfg_reset();
      end
    join

    // the first access after the reset
    if (kind == KIND_CLK) begin
      wait_cycle(rst_rise);
      reg_access(1'b1, other, follow, data, acked);
    end else
      reg_access(1'b1, other, follow, data, acked, .now(1'b1));
    check_reg(other);

    // what the transfer under reset may have left
    case (kind)
      KIND_CLK: begin
        if (!flight_acked) fail("a register transfer under rst_n was never acknowledged");
        else if (offset <= -4) begin
          if (flight_ack < rst_rise) fail("a request made during rst_n was acknowledged before rst_n rose");
          if (!write && flight_data != 32'h0) fail($sformatf("a read made during rst_n returned %h, not the default", flight_data));
        end else if (!write && flight_ack < fall && flight_data != old_value)
          fail($sformatf("a read finished before rst_n returned %h, expected %h", flight_data, old_value));
        if (write && offset <= -4) check_written_either(target, value, value);
        else if (write && flight_ack >= rst_rise) check_written_either(target, 32'h0, value);
        else check_written_either(target, 32'h0, 32'h0);
      end
      KIND_CFG: begin
        if (flight_acked && !write && flight_data != old_value)
          fail($sformatf("a read finished before cfg_rst_n returned %h, expected %h", flight_data, old_value));
        if (write && flight_acked) check_written_either(target, value, value);
        else if (write) check_written_either(target, old_value, value);
        else check_reg(target);
      end
      default: check_written_either(target, 32'h0, 32'h0);
    endcase
    if (iteration % 4 == 0) begin
      check_reg(bank_addr((iteration + 1) % 2, SLOT_CTRL));
      check_reg(ADDR_STATUS);
    end
  endtask

  // watchdog
  initial begin
    #(400_000.0);
    fail("watchdog: the run did not finish within 400 us");
    finish_run();
  end

  task automatic finish_run();
    if (latency >= 0) $display("FIGURE latency_cycles %0d", latency);
    else fail("no frame was received, so the latency is unknown");
    $display("frames checked %0d (at least %0d needed), of which %0d error frames; %0d checked on status only; %0d lost",
             frames_checked, min_frames + power_up_frames, frames_error, frames_partial, frames_lost);
    if (frames_checked < min_frames + power_up_frames)
      fail($sformatf("only %0d frames checked, %0d expected", frames_checked, min_frames + power_up_frames));
    $display("simulated %0d clk cycles", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first at %s", error_count, first_error);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("cases=%s", case_dir)) $display("case files from %s", case_dir);
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (rng_state == 0) rng_state = 1;
    model_clk_reset();
    wait_cycle(1);
    case (test_name)
      "switch": plan_after_reset(0);
      "directed": plan_after_reset(1, 120);
      "errors": plan_after_reset(2, 240);
      "resets": plan_after_reset(3, 320 + 60 * int'(seed));
      "crossing": plan_after_reset(0, 480);
      "clamped": plan_after_reset(2, 200);
      default: ;
    endcase
    power_up_frames = (last_tag.size() > 0) ? 1 : 0;
    power_up();
    $display("FIGURE lanes %0d", lanes);
    if (power_up_frames > 0) wait_frames_done();
    case (test_name)
      "workload": test_workload();
      "switch": test_switch();
      "directed": test_directed();
      "regs": test_regs();
      "errors": test_errors();
      "resets": test_resets();
      "crossing": test_crossing();
      "clamped": test_clamped();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    @(posedge clk);
    #(clk_period / 4.0);
    finish_run();
  end

endmodule
