// Reference and cycle checker of one rtu_region, driven from its pins alone.
module rtu_region_check
  import rtu_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  smp_valid,
  input logic                  smp_first,
  input logic [SLOT_W-1:0]     smp_slot,
  input logic [SMP_DATA_W-1:0] smp_data,
  input logic                  nbr_e_valid,
  input logic                  nbr_e_first,
  input logic [NBR_DATA_W-1:0] nbr_e_data,
  input logic                  l1a,
  input logic                  nbr_w_valid,
  input logic                  nbr_w_first,
  input logic [NBR_DATA_W-1:0] nbr_w_data,
  input logic                  ro_valid,
  input logic                  ro_first,
  input logic [RO_DATA_W-1:0]  ro_data,
  input logic                  hit_valid,
  input logic                  hit_first,
  input logic [HIT_DATA_W-1:0] hit_data,
  input logic                  pclk,
  input logic                  presetn,
  input logic [15:0]           paddr,
  input logic                  psel,
  input logic                  penable,
  input logic                  pwrite,
  input logic [31:0]           pwdata,
  input logic [31:0]           prdata,
  input logic                  pready,
  input logic                  pslverr,
  input logic                  scan_en,
  input logic                  test_mode
);

  localparam int R = PHI_ROWS;
  localparam int Q = ROWS_PER_BEAT;
  localparam int COLS = ETA_COLS;
  localparam int W = ETA_COLS * PHI_ROWS;
  localparam int HIST = 64;
  localparam int SCHED = 64;

  // CYCLE RULES
  localparam int NBR_W_DELAY = 12;
  localparam int HIT_DELAY = 27;
  localparam int HIT_CALC = 15;
  localparam int L1A_SPACING = 16;
  localparam int RO_FIRST_BEAT = 3;
  localparam int RELOCK_GAP = 24;
  localparam int STATUS_LAG = 10;       // pins to STATUS, in clk cycles, with margin
  localparam int RUN_SETTLE_P = 6;      // pclk cycles for the run bit to reach the APB side
  localparam int RESET_SETTLE_P = 3;    // pclk cycles for a core reset to reach the APB side
  localparam int RESET_RELEASE_P = 5;   // pclk cycles after rst_n rises with refusals allowed
  localparam int ABORT_P = 4;           // pclk cycles for a transfer cut by rst_n to end

  localparam byte UNLOCKED = 0;
  localparam byte LOCKED = 1;
  localparam byte MAYBE = 2;

  localparam byte RUN_OFF = 0;
  localparam byte RUN_ON = 1;
  localparam byte RUN_GOING_ON = 2;
  localparam byte RUN_GOING_OFF = 3;
  localparam byte RUN_UNKNOWN = 4;

  // REGISTER MODEL
  localparam int REG_CTRL = 0;
  localparam int REG_LATENCY = 1;
  localparam int REG_COEF = 2;
  localparam int REG_SHIFT = 3;
  localparam int REG_WIN = 4;
  localparam int REG_PED = 4 + W;
  localparam int REG_COUNT = REG_PED + 2048;
  localparam int SCAN_LOADED [3] = '{REG_LATENCY, REG_COEF, REG_SHIFT};
  localparam int DEC_UNMAPPED = -1;
  localparam int DEC_ID = -2;
  localparam int DEC_STATUS = -3;
  localparam int DEC_XING = -4;

  logic [31:0] reg_value [REG_COUNT];
  bit          reg_known [REG_COUNT];
  bit          reg_alt [REG_COUNT];
  logic [31:0] reg_alt_value [REG_COUNT];

  // configuration writes that meet traffic
  localparam longint PENDING = 64'h7FFF_FFFF_FFFF_FFFF;
  longint      win_from [W];              // setup cycle of the last window write, -1 for none
  longint      win_to [W];                // its completion cycle, or PENDING
  logic [31:0] win_old [W];
  logic [31:0] win_new [W];
  longint      filter_from;               // the same for the last COEF or SHIFT write
  longint      filter_to;

  // data that the gated registers load while scan_en is high
  logic [31:0] core_word;                 // the last transfer that reached the core
  bit          core_word_known;
  logic [31:0] win_word;                  // the last window transfer
  bit          win_word_known;
  bit          scan_blind;                // state lost to a scan shift, until the next core reset

  byte    run_state;
  longint run_change_p;                 // pclk count of the last completed CTRL write
  longint run_off_cycle;                // clk cycle at which run was seen cleared

  // STATUS error bits 1 to 3
  longint status_event [4];
  longint status_clear_from [4];
  longint status_clear_to [4];
  longint lock_change;

  // CROSSINGS
  longint cycle;                        // index of the clk cycle sampled at this edge
  bit     check_on;
  bit     reset_seen;
  int     errors;
  bit     have_phase;
  longint phase_base;
  int     seq;
  int     lock_end_seq;
  longint unlock_cycle;
  int     flushed;
  int     history_unknown;
  logic [SLOT_W-1:0] slot_reg;

  int          cr_n [HIST];
  byte         cr_lock [HIST];
  longint      cr_base [HIST];
  bit          cr_e_known [HIST];
  bit          cr_k_known [HIST];
  bit          cr_hit_known [HIST];
  logic [7:0]  cr_e [HIST][COLS][R];
  logic [7:0]  cr_k [HIST][COLS][R];
  logic [7:0]  cr_east [HIST][3][R];
  int          cr_sum [HIST][COLS][R];
  bit          cr_peak [HIST][COLS][R];

  logic [9:0]  cur_x [COLS][R];
  bit          cur_valid [4];
  bit          cur_bad;
  logic [9:0]  u_hist [5][COLS][R];

  // SCHEDULES, BY CYCLE
  longint      sch_nbr_at [SCHED];
  int          sch_nbr_seq [SCHED];
  int          sch_nbr_beat [SCHED];
  longint      sch_east_at [SCHED];
  int          sch_east_seq [SCHED];
  int          sch_east_beat [SCHED];
  longint      sch_calc_at [SCHED];
  int          sch_calc_seq [SCHED];
  longint      sch_hit_at [SCHED];
  int          sch_hit_seq [SCHED];
  int          sch_hit_beat [SCHED];
  longint      sch_ro_at [SCHED];
  bit          sch_ro_first [SCHED];
  bit          sch_ro_known [SCHED];
  logic [63:0] sch_ro_data [SCHED];

  // RING AND READOUT
  logic [7:0]  ring [128][COLS][R];
  bit          ring_known [128];
  longint      ring_at [128];
  longint      last_accept;
  longint      ro_blind_until;
  int          accepts;
  int          overlaps;
  int          compared_nbr;
  int          compared_hit;
  int          compared_ro;
  int          hit_bits;

  bit          quiet_nbr;                // no nbr_w beat since the last core reset
  bit          quiet_ro;
  bit          locked_now;               // for the stimulus, after each edge
  logic [15:0] first_history;            // valid beats 0 on the sample pins while locked

  // FIGURES FOR THE BENCH
  int          hit_frames;
  longint      first_hit_cycle;
  longint      last_hit_cycle;
  int          worst_latency;
  int          nbr_first_offset;

  function automatic int wrap(input longint value, input int modulus);
    longint rest;
    rest = value % modulus;
    if (rest < 0) rest += modulus;
    return int'(rest);
  endfunction

  function automatic int slot_of(input int serial);
    return wrap(serial, HIST);
  endfunction

  function automatic void fail(input string what);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.1f ns, cycle %0d (lock-relative %0d): %s", $realtime, cycle, have_phase ? cycle - phase_base : -1, what);
  endfunction

  // REGISTERS
  function automatic void set_reg(input int index, input logic [31:0] value);
    reg_value[index] = value;
    reg_known[index] = 1'b1;
    reg_alt[index] = 1'b0;
  endfunction

  function automatic void reset_core_registers();
    set_reg(REG_CTRL, 32'd0);
    set_reg(REG_LATENCY, 32'd64);
    set_reg(REG_COEF, 32'h00001);
    set_reg(REG_SHIFT, 32'd2);
    for (int w = 0; w < W; w++) begin
      set_reg(REG_WIN + w, 32'h80008000);
      win_from[w] = -1;
    end
    filter_from = -1;
    win_word = '0;
    win_word_known = 1'b1;
  endfunction

  // an open clock gate loads the register from its data input
  function automatic void scan_load();
    for (int w = 0; w < W; w++) begin
      if (win_word_known) set_reg(REG_WIN + w, win_word & write_mask(REG_WIN + w));
      else reg_known[REG_WIN + w] = 1'b0;
      win_from[w] = -1;
    end
    foreach (SCAN_LOADED[i]) begin
      if (core_word_known) set_reg(SCAN_LOADED[i], core_word & write_mask(SCAN_LOADED[i]));
      else reg_known[SCAN_LOADED[i]] = 1'b0;
    end
  endfunction

  function automatic int decode(input logic [15:0] addr);
    if (addr[1:0] != 2'b00) return DEC_UNMAPPED;
    if (addr == 16'h0000) return DEC_ID;
    if (addr == 16'h0004) return REG_CTRL;
    if (addr == 16'h0008) return DEC_STATUS;
    if (addr == 16'h000C) return REG_LATENCY;
    if (addr == 16'h0010) return REG_COEF;
    if (addr == 16'h0014) return REG_SHIFT;
    if (addr == 16'h0018) return DEC_XING;
    if (addr >= 16'h1000 && addr < 16'h1000 + 4 * W) return REG_WIN + int'((addr - 16'h1000) >> 2);
    if (addr >= 16'h8000 && addr < 16'hA000) return REG_PED + int'((addr - 16'h8000) >> 2);
    return DEC_UNMAPPED;
  endfunction

  function automatic logic [31:0] write_mask(input int index);
    if (index == REG_CTRL) return 32'h1;
    if (index == REG_LATENCY) return 32'h7F;
    if (index == REG_COEF) return 32'hFFFFF;
    if (index == REG_SHIFT) return 32'h7;
    if (index >= REG_WIN && index < REG_PED) return 32'h8FFF8FFF;
    return 32'hFFFFFFFF;
  endfunction

  function automatic bit filter_known();
    return reg_known[REG_COEF] && !reg_alt[REG_COEF] && reg_known[REG_SHIFT] && !reg_alt[REG_SHIFT];
  endfunction

  // a crossing that starts in cycle base is in progress until its last hit beat, and its
  // energy also enters the time-peak test of the crossings on either side
  function automatic bit filter_changing(input longint base);
    return filter_from >= 0 && base + HIT_DELAY + 3 + 4 >= filter_from && (filter_to == PENDING || base - 4 <= filter_to + 1);
  endfunction

  // the WIN values that window w may have applied to the crossing that starts in cycle base
  function automatic int win_choice(input int w, input longint base, output logic [31:0] first, output logic [31:0] second);
    first = reg_value[REG_WIN + w];
    second = first;
    if (!reg_known[REG_WIN + w] || reg_alt[REG_WIN + w]) return 0;
    if (win_from[w] < 0) return 1;
    if (win_from[w] > base + HIT_DELAY + 3) begin
      if (win_to[w] != PENDING) first = win_old[w];
      second = first;
      return 1;
    end
    if (win_to[w] != PENDING && win_to[w] + 1 < base) return 1;
    first = win_old[w];
    second = win_new[w];
    return 2;
  endfunction

  function automatic logic [1:0] hit_of(input logic [31:0] win, input int sum, input bit peak);
    return {!win[31] && sum > int'(win[27:16]) && peak, !win[15] && sum > int'(win[11:0]) && peak};
  endfunction

  function automatic bit ped_known(input int tile, input int word, input int half);
    int index;
    index = REG_PED + 2 * (256 * tile + word) + half;
    return reg_known[index] && !reg_alt[index];
  endfunction

  function automatic int pedestal(input int column, input int row, input int slot);
    int lane;
    int word;
    logic [31:0] half;
    lane = (column % 2) * Q + row % Q;
    word = 4 * slot + row / Q;
    half = reg_value[REG_PED + 2 * (256 * (column / 2) + word) + lane / 4];
    return int'(half[8 * (lane % 4) +: 8]);
  endfunction

  // STATUS
  function automatic bit lock_steady(input longint from);
    return lock_change + STATUS_LAG < from;
  endfunction

  function automatic bit current_locked();
    return have_phase && cr_lock[slot_of(seq)] == LOCKED;
  endfunction

  function automatic void status_event_at(input int bit_index);
    status_event[bit_index] = cycle;
  endfunction

  // 0 or 1 where the bit is certain for a read in clk cycles from to to, 2 where either is allowed
  function automatic int status_expect(input int bit_index, input longint from, input longint to);
    longint event_at;
    event_at = status_event[bit_index];
    if (event_at < 0) return 0;
    if (event_at > status_clear_to[bit_index]) return (event_at + STATUS_LAG < from) ? 1 : 2;
    if (event_at + STATUS_LAG < status_clear_from[bit_index]) return (status_clear_to[bit_index] < from) ? 0 : 2;
    return 2;
  endfunction

  // RESET
  task automatic core_reset();
    for (int a = 0; a < 128; a++)
      if (ring_at[a] > cycle - 10) ring_known[a] = 1'b0;
    for (int i = 0; i < SCHED; i++) begin
      sch_nbr_at[i] = -1;
      sch_east_at[i] = -1;
      sch_calc_at[i] = -1;
      sch_hit_at[i] = -1;
      sch_ro_at[i] = -1;
    end
    for (int h = 0; h < 5; h++)
      for (int e = 0; e < COLS; e++)
        for (int p = 0; p < R; p++) u_hist[h][e][p] = '0;
    have_phase = 1'b0;
    first_history = '0;
    lock_end_seq = -1;
    history_unknown = 0;
    flushed = 0;
    unlock_cycle = -1000;
    slot_reg = '0;
    last_accept = -1000;
    ro_blind_until = -1;
    run_state = RUN_OFF;
    run_off_cycle = cycle;
    lock_change = cycle;
    quiet_nbr = 1'b1;
    quiet_ro = 1'b1;
    for (int b = 1; b < 4; b++) begin
      status_event[b] = -1;
      status_clear_from[b] = -1;
      status_clear_to[b] = -1;
    end
    reset_core_registers();
  endtask

  initial begin
    cycle = 0;
    check_on = 1'b0;
    reset_seen = 1'b0;
    errors = 0;
    seq = 0;
    phase_base = 0;
    accepts = 0;
    overlaps = 0;
    compared_nbr = 0;
    compared_hit = 0;
    compared_ro = 0;
    hit_bits = 0;
    hit_frames = 0;
    first_hit_cycle = -1;
    last_hit_cycle = -1;
    worst_latency = 0;
    nbr_first_offset = -1;
    locked_now = 1'b0;
    run_change_p = -1000;
    scan_blind = 1'b0;
    core_word = '0;
    core_word_known = 1'b0;
    for (int i = 0; i < REG_COUNT; i++) begin
      reg_value[i] = '0;
      reg_known[i] = 1'b0;
      reg_alt[i] = 1'b0;
      reg_alt_value[i] = '0;
    end
    for (int a = 0; a < 128; a++) begin
      ring_known[a] = 1'b0;
      ring_at[a] = -1000;
    end
    for (int i = 0; i < HIST; i++) begin
      cr_lock[i] = UNLOCKED;
      cr_n[i] = 0;
      cr_base[i] = 0;
    end
    core_reset();
  end

  always @(negedge rst_n) reset_seen = 1'b1;

  // scan chains have shifted: judge nothing until the next core reset, after which
  // the memories hold what the shift left in them
  function automatic void scan_state_lost();
    scan_blind = 1'b1;
    for (int i = REG_PED; i < REG_COUNT; i++) reg_known[i] = 1'b0;
    for (int a = 0; a < 128; a++) ring_known[a] = 1'b0;
    core_word_known = 1'b0;
  endfunction

  // CROSSING FUNCTION
  task automatic finish_crossing(input int serial);
    int s;
    int prev;
    int older;
    int y;
    int energy;
    int u;
    bit known;
    s = slot_of(serial);
    if (cr_lock[s] == UNLOCKED && flushed >= 6) begin
      for (int e = 0; e < COLS; e++)
        for (int p = 0; p < R; p++) cr_e[s][e][p] = '0;
      cr_e_known[s] = history_unknown == 0;
      if (history_unknown > 0) history_unknown--;
      return;
    end
    known = !cur_bad;
    for (int h = 4; h > 0; h--)
      for (int e = 0; e < COLS; e++)
        for (int p = 0; p < R; p++) u_hist[h][e][p] = u_hist[h - 1][e][p];
    for (int e = 0; e < COLS; e++)
      for (int p = 0; p < R; p++) begin
        u = 0;
        if (cur_valid[p / Q]) begin
          if (!ped_known(e / 2, 4 * int'(slot_reg) + p / Q, ((e % 2) * Q + p % Q) / 4)) known = 1'b0;
          u = int'(cur_x[e][p]) - pedestal(e, p, int'(slot_reg));
          if (u < 0) u = 0;
        end
        u_hist[0][e][p] = 10'(u);
        y = 0;
        for (int i = 0; i < 5; i++) y += int'(reg_value[REG_COEF][4 * i +: 4]) * int'(u_hist[i][e][p]);
        energy = y >> reg_value[REG_SHIFT][2:0];
        cr_e[s][e][p] = (energy > 255) ? 8'd255 : 8'(energy);
      end
    // an unknown sample stays in the filter history for four more crossings
    cr_e_known[s] = known && history_unknown == 0 && filter_known() && !filter_changing(cr_base[s]);
    if (history_unknown > 0) history_unknown--;
    if (!known) history_unknown = 5;

    // time peak of the crossing previous
    if (cr_n[s] < 1) return;
    prev = slot_of(serial - 1);
    older = slot_of(serial - 2);
    for (int e = 0; e < COLS; e++)
      for (int p = 0; p < R; p++)
        cr_k[prev][e][p] = (cr_e[prev][e][p] > cr_e[older][e][p] && cr_e[prev][e][p] >= cr_e[s][e][p]) ? cr_e[prev][e][p] : 8'd0;
    cr_k_known[prev] = cr_e_known[prev] && cr_e_known[older] && cr_e_known[s];
    if (cr_lock[prev] == UNLOCKED) return;
    for (int c = 0; c < 3; c++)
      for (int p = 0; p < R; p++) cr_east[prev][c][p] = '0;
    for (int b = 0; b < 4; b++) begin
      longint at;
      at = cr_base[prev] + NBR_W_DELAY + b;
      sch_nbr_at[wrap(at, SCHED)] = at;
      sch_nbr_seq[wrap(at, SCHED)] = serial - 1;
      sch_nbr_beat[wrap(at, SCHED)] = b;
      sch_east_at[wrap(at, SCHED)] = at;
      sch_east_seq[wrap(at, SCHED)] = serial - 1;
      sch_east_beat[wrap(at, SCHED)] = b;
    end
    sch_calc_at[wrap(cr_base[prev] + HIT_CALC, SCHED)] = cr_base[prev] + HIT_CALC;
    sch_calc_seq[wrap(cr_base[prev] + HIT_CALC, SCHED)] = serial - 1;
  endtask

  task automatic calculate_hits(input int serial);
    int s;
    int sums [COLS][R];
    int column_et [COLS + 3][R];
    bit peak;
    int index;
    int other;
    s = slot_of(serial);
    for (int c = 0; c < COLS + 3; c++)
      for (int p = 0; p < R; p++) column_et[c][p] = (c < COLS) ? int'(cr_k[s][c][p]) : int'(cr_east[s][c - COLS][p]);
    for (int e = 0; e < COLS; e++)
      for (int p = 0; p < R; p++) begin
        sums[e][p] = 0;
        for (int i = 0; i < 4; i++)
          for (int j = 0; j < 4; j++) sums[e][p] += column_et[e + i][(p + j) % R];
      end
    for (int e = 0; e < COLS; e++)
      for (int p = 0; p < R; p++) begin
        index = e * R + p;
        peak = 1'b1;
        for (int e2 = e - 3; e2 <= e + 3; e2++) begin
          if (e2 < 0 || e2 >= COLS) continue;
          for (int d = -3; d <= 3; d++) begin
            int p2;
            p2 = (p + d + R) % R;
            other = e2 * R + p2;
            if (other > index && !(sums[e][p] > sums[e2][p2])) peak = 1'b0;
            if (other < index && !(sums[e][p] >= sums[e2][p2])) peak = 1'b0;
          end
        end
        cr_sum[s][e][p] = sums[e][p];
        cr_peak[s][e][p] = peak;
      end
    cr_hit_known[s] = cr_k_known[s];
    for (int b = 0; b < 4; b++) begin
      longint at;
      at = cr_base[s] + HIT_DELAY + b;
      sch_hit_at[wrap(at, SCHED)] = at;
      sch_hit_seq[wrap(at, SCHED)] = serial;
      sch_hit_beat[wrap(at, SCHED)] = b;
    end
  endtask

  task automatic accept(input longint at);
    int t;
    int read;
    int address;
    longint relative;
    longint start;
    bit known;
    logic [63:0] word;
    t = cr_n[slot_of(seq)];
    read = t - int'(reg_value[REG_LATENCY][6:0]);
    address = wrap(read, 128);
    known = ring_known[address] && reg_known[REG_LATENCY] && !reg_alt[REG_LATENCY];
    relative = at - phase_base + 2;
    start = phase_base + relative + wrap(2 - relative, 4);
    accepts++;
    for (int i = 0; i < 16; i++) begin
      int tile;
      int beat;
      tile = i / 4;
      beat = i % 4;
      word = '0;
      for (int l = 0; l < 2 * Q; l++) word[8 * l +: 8] = ring[address][2 * tile + l / Q][beat * Q + l % Q];
      sch_ro_at[wrap(start + RO_FIRST_BEAT + i, SCHED)] = start + RO_FIRST_BEAT + i;
      sch_ro_first[wrap(start + RO_FIRST_BEAT + i, SCHED)] = i == 0;
      sch_ro_known[wrap(start + RO_FIRST_BEAT + i, SCHED)] = known;
      sch_ro_data[wrap(start + RO_FIRST_BEAT + i, SCHED)] = word;
    end
  endtask

  // lock state of a crossing that starts now, from the one previous it
  function automatic byte next_lock(input byte previous);
    if (previous == UNLOCKED) return UNLOCKED;
    if (lock_end_seq >= 0) return UNLOCKED;
    case (run_state)
      RUN_ON, RUN_GOING_ON: return previous;
      RUN_OFF: return (cycle <= run_off_cycle + 2) ? MAYBE : UNLOCKED;
      default: return MAYBE;
    endcase
  endfunction

  // a COEF or SHIFT write has begun: crossings already in progress may use either value
  function automatic void filter_write_begins();
    filter_from = cycle;
    filter_to = PENDING;
    for (int k = 0; k < 12; k++) begin
      int s;
      s = slot_of(seq - k);
      if (seq - k >= 0 && filter_changing(cr_base[s])) begin
        cr_e_known[s] = 1'b0;
        cr_k_known[s] = 1'b0;
        cr_hit_known[s] = 1'b0;
        if (cr_lock[s] != UNLOCKED) ring_known[wrap(cr_n[s], 128)] = 1'b0;
      end
    end
  endfunction

  task automatic end_lock_at(input int serial);
    lock_end_seq = serial;
    unlock_cycle = cr_base[slot_of(serial)];
    lock_change = cycle;
    for (int k = serial; k <= seq; k++) cr_lock[slot_of(k)] = UNLOCKED;
  endtask

  // OUTPUTS
  task automatic check_outputs();
    int index;
    int s;
    int b;
    byte state;
    logic [NBR_DATA_W-1:0] nbr_expect;
    logic [HIT_DATA_W-1:0] hit_expect;
    index = wrap(cycle, SCHED);

    // neighbor output
    state = UNLOCKED;
    if (sch_nbr_at[index] == cycle) begin
      s = slot_of(sch_nbr_seq[index]);
      b = sch_nbr_beat[index];
      state = cr_lock[s];
      if (state == MAYBE && b == 0) begin
        if (nbr_w_valid === 1'b1) begin
          cr_lock[s] = LOCKED;
        end else begin
          end_lock_at(sch_nbr_seq[index]);
        end
        state = cr_lock[s];
      end
      if (state == LOCKED && b == 0) begin
        for (int e = 0; e < COLS; e++)
          for (int p = 0; p < R; p++) ring[wrap(cr_n[s], 128)][e][p] = cr_k[s][e][p];
        ring_known[wrap(cr_n[s], 128)] = cr_k_known[s];
        ring_at[wrap(cr_n[s], 128)] = cycle;
      end
      if (state == LOCKED) begin
        for (int l = 0; l < 3 * Q; l++) nbr_expect[8 * l +: 8] = cr_k[s][l / Q][b * Q + l % Q];
        if (nbr_w_valid !== 1'b1) fail($sformatf("nbr_w_valid low, expected beat %0d of crossing %0d", b, cr_n[s]));
        else if (nbr_w_first !== (b == 0)) fail($sformatf("nbr_w_first is %b in beat %0d of crossing %0d", nbr_w_first, b, cr_n[s]));
        else if (cr_k_known[s] && nbr_w_data !== nbr_expect)
          fail($sformatf("nbr_w_data of crossing %0d beat %0d is %h, expected %h", cr_n[s], b, nbr_w_data, nbr_expect));
        else if (cr_k_known[s]) compared_nbr++;
        if (nbr_w_valid === 1'b1 && nbr_w_first === 1'b1 && b == 0) begin
          if (nbr_first_offset < 0) nbr_first_offset = int'(cycle - cr_base[s]);
          else if (nbr_first_offset != int'(cycle - cr_base[s])) fail("nbr_w_first moved against smp_first");
        end
      end
    end
    if (state != LOCKED && nbr_w_valid !== 1'b0) fail("nbr_w_valid high where no beat is due");

    // hit map
    state = UNLOCKED;
    if (sch_hit_at[index] == cycle) begin
      s = slot_of(sch_hit_seq[index]);
      b = sch_hit_beat[index];
      state = cr_lock[s];
      if (state == LOCKED) begin
        for (int l = 0; l < COLS * Q; l++) begin
          int e;
          int p;
          int choice;
          logic [31:0] win_a;
          logic [31:0] win_b;
          logic [1:0] want_a;
          logic [1:0] want_b;
          e = l / Q;
          p = b * Q + l % Q;
          choice = win_choice(e * R + p, cr_base[s], win_a, win_b);
          want_a = hit_of(win_a, cr_sum[s][e][p], cr_peak[s][e][p]);
          want_b = hit_of(win_b, cr_sum[s][e][p], cr_peak[s][e][p]);
          hit_expect[2 * l +: 2] = want_a;
          if (choice == 0) hit_expect[2 * l +: 2] = hit_data[2 * l +: 2];
          else if (hit_data[2 * l +: 2] === want_b) hit_expect[2 * l +: 2] = want_b;
        end
        if (hit_valid !== 1'b1) fail($sformatf("hit_valid low, expected beat %0d of crossing %0d", b, cr_n[s]));
        else if (hit_first !== (b == 0)) fail($sformatf("hit_first is %b in beat %0d of crossing %0d", hit_first, b, cr_n[s]));
        else if (cr_hit_known[s] && hit_data !== hit_expect)
          fail($sformatf("hit_data of crossing %0d beat %0d is %h, expected %h", cr_n[s], b, hit_data, hit_expect));
        else if (cr_hit_known[s]) begin
          compared_hit++;
          hit_bits += $countones(hit_expect);
        end
        if (hit_valid === 1'b1 && b == 0) begin
          if (first_hit_cycle < 0) first_hit_cycle = cycle;
          last_hit_cycle = cycle;
          hit_frames++;
        end
        if (hit_valid === 1'b1 && b == 3 && int'(cycle - cr_base[s] - 3) > worst_latency) worst_latency = int'(cycle - cr_base[s] - 3);
      end
    end
    if (state != LOCKED && hit_valid !== 1'b0) fail("hit_valid high where no beat is due");

    // readout
    if (ro_first === 1'b1 && ro_valid !== 1'b1) fail("ro_first high without ro_valid");
    if (cycle <= ro_blind_until) begin
      sch_ro_at[index] = -1;
    end else if (sch_ro_at[index] == cycle) begin
      if (ro_valid !== 1'b1) fail("ro_valid low, expected a readout beat");
      else if (ro_first !== sch_ro_first[index]) fail($sformatf("ro_first is %b", ro_first));
      else if (sch_ro_known[index] && ro_data !== sch_ro_data[index])
        fail($sformatf("ro_data is %h, expected %h", ro_data, sch_ro_data[index]));
      else if (sch_ro_known[index]) compared_ro++;
    end else if (ro_valid !== 1'b0) begin
      fail("ro_valid high where no beat is due");
    end
  endtask

  // OUTPUTS AROUND A CORE RESET
  task automatic check_reset_outputs();
    if (nbr_w_valid !== 1'b0 || nbr_w_first !== 1'b0 || nbr_w_data !== '0)
      fail($sformatf("nbr_w outputs not clear during the core reset: valid %b first %b data %h", nbr_w_valid, nbr_w_first, nbr_w_data));
    if (hit_valid !== 1'b0 || hit_first !== 1'b0 || hit_data !== '0)
      fail($sformatf("hit outputs not clear during the core reset: valid %b first %b data %h", hit_valid, hit_first, hit_data));
    if (ro_valid !== 1'b0 || ro_first !== 1'b0 || ro_data !== '0)
      fail($sformatf("ro outputs not clear during the core reset: valid %b first %b data %h", ro_valid, ro_first, ro_data));
  endtask

  // nbr_w_data and ro_data stay zero after the reset until the first beat of their bus,
  // and hit_data is zero in every cycle without a hit beat. nbr_w_first and hit_first may
  // pulse before the first lock and are not judged.
  task automatic check_quiet_outputs();
    if (nbr_w_valid === 1'b1) quiet_nbr = 1'b0;
    if (ro_valid === 1'b1) quiet_ro = 1'b0;
    if (quiet_nbr && nbr_w_data !== '0) fail($sformatf("nbr_w_data is %h before the first beat after the core reset", nbr_w_data));
    if (hit_valid !== 1'b1 && hit_data !== '0) fail($sformatf("hit_data is %h with hit_valid low", hit_data));
    if (quiet_ro && ro_data !== '0) fail($sformatf("ro_data is %h before the first readout after the core reset", ro_data));
  endtask

  // CLK DOMAIN
  always @(posedge clk) begin
    int index;
    int s;
    int pos;
    // Outputs are judged from the second edge of the first reset on. A run that starts
    // with the released reset already low sees no falling edge, so the registers only
    // clear at the first clk edge.
    if (!rst_n || reset_seen) begin
      if (check_on && !scan_blind) check_reset_outputs();
      check_on = 1'b1;
      reset_seen = !rst_n;
      scan_blind = 1'b0;
      core_reset();
    end else if (check_on && !scan_blind) begin
      index = wrap(cycle, SCHED);

      // outputs are not judged while scan_en is high, because scan chains may be shifting
      if (scan_en === 1'b1) begin
        if (current_locked()) fail("bench: scan_en raised while locked");
        scan_load();
      end

      // crossing start and lock
      pos = have_phase ? wrap(cycle - phase_base, 4) : 0;
      if ((!have_phase || cr_lock[slot_of(seq)] == UNLOCKED) && smp_valid === 1'b1 && smp_first === 1'b1) begin
        if (run_state == RUN_ON) begin
          if (have_phase && cycle - unlock_cycle < RELOCK_GAP) history_unknown = 6;
          for (int h = 0; h < 5; h++)
            for (int e = 0; e < COLS; e++)
              for (int p = 0; p < R; p++) u_hist[h][e][p] = '0;
          seq++;
          s = slot_of(seq - 1);
          for (int e = 0; e < COLS; e++)
            for (int p = 0; p < R; p++) cr_e[s][e][p] = '0;
          cr_e_known[s] = history_unknown == 0;
          s = slot_of(seq);
          have_phase = 1'b1;
          phase_base = cycle;
          pos = 0;
          cr_n[s] = 0;
          cr_lock[s] = LOCKED;
          cr_base[s] = cycle;
          lock_end_seq = -1;
          flushed = 0;
          lock_change = cycle;
        end else if (run_state != RUN_OFF) begin
          fail("bench: a crossing starts while the run bit is changing");
        end
        for (int b = 0; b < 4; b++) cur_valid[b] = 1'b0;
        cur_bad = 1'b0;
      end else if (have_phase && pos == 0) begin
        byte previous;
        previous = cr_lock[slot_of(seq)];
        seq++;
        s = slot_of(seq);
        cr_n[s] = cr_n[slot_of(seq - 1)] + 1;
        cr_base[s] = cycle;
        cr_lock[s] = next_lock(previous);
        if (cr_lock[s] != previous) lock_change = cycle;
        if (previous != UNLOCKED && cr_lock[s] == UNLOCKED) begin
          lock_end_seq = seq;
          unlock_cycle = cycle;
        end
        if (cr_lock[s] == UNLOCKED) flushed++;
        for (int b = 0; b < 4; b++) cur_valid[b] = 1'b0;
        cur_bad = 1'b0;
      end

      if (scan_en !== 1'b1) begin
        check_outputs();
        check_quiet_outputs();

        // nbr_w_first keeps its place against smp_first, apart from the schedule above
        if (first_history[11] && nbr_w_first !== 1'b1) fail("no nbr_w_first 12 cycles after a valid beat 0");
        if (nbr_w_valid === 1'b1 && nbr_w_first === 1'b1 && have_phase && wrap(cycle - phase_base, 4) != 0)
          fail("nbr_w_first out of phase with smp_first");
      end
      first_history = {first_history[14:0], 1'b0};

      // east columns
      if (sch_east_at[index] == cycle) begin
        int b;
        s = slot_of(sch_east_seq[index]);
        b = sch_east_beat[index];
        if (nbr_e_valid === 1'b1) begin
          for (int l = 0; l < 3 * Q; l++) cr_east[s][l / Q][b * Q + l % Q] = nbr_e_data[8 * l +: 8];
          if (cr_lock[s] == LOCKED && nbr_e_first !== (b == 0)) status_event_at(2);
        end
      end
      if (sch_calc_at[index] == cycle && cr_lock[slot_of(sch_calc_seq[index])] == LOCKED) calculate_hits(sch_calc_seq[index]);

      // sample beat
      if (have_phase) begin
        s = slot_of(seq);
        if (cr_lock[s] == LOCKED && smp_valid === 1'b1) begin
          if (pos == 0 && smp_first === 1'b1) first_history[0] = 1'b1;
          cur_valid[pos] = 1'b1;
          for (int l = 0; l < COLS * Q; l++) cur_x[l / Q][pos * Q + l % Q] = smp_data[10 * l +: 10];
          if (pos == 0) slot_reg = smp_slot;
          if (smp_first !== (pos == 0)) status_event_at(1);
        end else if (cr_lock[s] == MAYBE && smp_valid !== 1'b0) begin
          fail("bench: a valid beat while the end of the lock is uncertain");
          cur_bad = 1'b1;
        end
        if (pos == 3) finish_crossing(seq);
      end

      // accept
      if (l1a === 1'b1 && have_phase) begin
        case (cr_lock[slot_of(seq)])
          LOCKED: begin
            if (cycle - last_accept >= L1A_SPACING) begin
              last_accept = cycle;
              accept(cycle);
            end else begin
              overlaps++;
              status_event_at(3);
            end
          end
          MAYBE: ro_blind_until = cycle + 40;
          default: ;
        endcase
      end
    end
    locked_now = check_on && current_locked();
    cycle++;
  end

  // APB SIDE
  longint pcycle;
  longint reset_fall_p;
  longint reset_rise_p;
  longint reset_rise_cycle;
  bit     reset_rise_test;                // test_mode was high when rst_n rose
  longint release_mark_p;                 // pclk count when the release has passed the core's synchronizer
  longint apb_release_p;
  bit     apb_release_test;
  bit     transfer_on;
  logic [15:0] transfer_addr;
  bit     transfer_write;
  logic [31:0] transfer_data;
  int     transfer_access;
  longint transfer_from_cycle;
  longint transfer_from_p;
  bit     transfer_reset;
  bit     apb_check_on;                   // a pclk edge has passed in the first APB reset

  initial begin
    pcycle = 0;
    reset_fall_p = -1000;
    reset_rise_p = -1000;
    reset_rise_cycle = -1000;
    reset_rise_test = 1'b0;
    release_mark_p = -1000;
    apb_release_p = -1000;
    apb_release_test = 1'b0;
    transfer_on = 1'b0;
    apb_check_on = 1'b0;
  end

  always @(negedge rst_n) reset_fall_p = pcycle;

  always @(posedge rst_n) begin
    reset_rise_p = pcycle;
    reset_rise_cycle = cycle;
    reset_rise_test = test_mode === 1'b1;
  end

  always @(posedge presetn) begin
    apb_release_p = pcycle;
    apb_release_test = test_mode === 1'b1;
  end

  always @(posedge clk) if (cycle == reset_rise_cycle + 2) release_mark_p = pcycle;

  // Refusals of core accesses may go on while the release of rst_n crosses both
  // synchronizers. In test mode rst_n reaches the core directly, and only the
  // two-flop synchronizer into pclk remains.
  function automatic bit release_window(input longint from_p);
    if (reset_rise_test) return from_p - reset_rise_p <= 1;
    return from_p - reset_rise_p <= RESET_RELEASE_P || release_mark_p < reset_rise_p || from_p - release_mark_p <= RESET_RELEASE_P;
  endfunction

  // the front end leaves its reset two pclk edges after presetn, and at once in test mode
  function automatic bit apb_fresh(input longint from_p, input int edges);
    return !apb_release_test && from_p - apb_release_p < edges;
  endfunction

  // an interrupted write leaves the register at its old or its new value
  function automatic void write_maybe(input int index, input logic [31:0] data);
    if (index == DEC_STATUS) begin
      for (int b = 1; b < 4; b++)
        if (data[b]) begin
          status_clear_from[b] = transfer_from_cycle;
          status_clear_to[b] = cycle;
          if (status_event[b] < 0) status_event[b] = transfer_from_cycle;
        end
      return;
    end
    if (index < 0) return;
    if (index == REG_LATENCY && (data[6:0] < 4 || data[6:0] > 120)) return;
    if (index >= REG_WIN && index < REG_PED && win_to[index - REG_WIN] == PENDING) win_to[index - REG_WIN] = cycle;
    if ((index == REG_COEF || index == REG_SHIFT) && filter_to == PENDING) filter_to = cycle;
    reg_alt[index] = 1'b1;
    reg_alt_value[index] = data & write_mask(index);
    if (index == REG_CTRL) run_state = RUN_UNKNOWN;
  endfunction

  function automatic void check_read(input int index, input logic [31:0] data);
    if (!reg_known[index]) begin
      reg_value[index] = data;
      reg_known[index] = 1'b1;
    end else if (reg_alt[index]) begin
      if (data !== reg_value[index] && data !== reg_alt_value[index])
        fail($sformatf("read of %h gives %h, neither old %h nor new %h", transfer_addr, data, reg_value[index], reg_alt_value[index]));
      reg_value[index] = data;
      reg_alt[index] = 1'b0;
      if (index == REG_CTRL) begin
        run_state = data[0] ? RUN_ON : RUN_OFF;
        run_change_p = pcycle;
        run_off_cycle = cycle;
      end
    end else if (data !== reg_value[index]) begin
      fail($sformatf("read of %h gives %h, expected %h", transfer_addr, data, reg_value[index]));
    end
  endfunction

  task automatic complete_transfer();
    int index;
    int expect_error;            // 0, 1, or 2 for either
    int expect_at_once;          // 0, 1, or 2 for either
    bit steady_reset;
    bit fresh_reset;
    bit released;
    bit at_once;
    longint since_run;
    index = decode(transfer_addr);
    at_once = transfer_access == 1;
    expect_error = 0;
    expect_at_once = 2;
    steady_reset = transfer_reset && reset_fall_p + RESET_SETTLE_P <= transfer_from_p && reset_fall_p >= reset_rise_p;
    fresh_reset = transfer_reset && !steady_reset;
    released = !transfer_reset && reset_rise_p > reset_fall_p - 1 && reset_rise_p > -1000 && release_window(transfer_from_p);
    since_run = transfer_from_p - run_change_p;
    if (index == DEC_UNMAPPED) begin
      expect_error = 1;
      expect_at_once = apb_fresh(transfer_from_p, 2) ? 2 : 1;
    end else if (steady_reset) begin
      expect_error = 1;
      expect_at_once = 1;
    end else if (fresh_reset) begin
      expect_error = (pcycle <= reset_fall_p) ? 2 : 1;
      if (pcycle > reset_fall_p + ABORT_P) fail($sformatf("transfer to %h ended %0d pclk cycles after rst_n fell", transfer_addr, pcycle - reset_fall_p));
    end else if (released) begin
      expect_error = 2;
    end else if (index >= REG_PED) begin
      if (run_state == RUN_ON && since_run >= RUN_SETTLE_P) begin
        expect_error = 1;
        expect_at_once = (transfer_from_p - apb_release_p < RUN_SETTLE_P) ? 2 : 1;
      end else if (run_state != RUN_OFF || current_locked() || cycle - unlock_cycle < 12 || (have_phase && cr_lock[slot_of(seq)] == MAYBE)) begin
        expect_error = (run_state == RUN_OFF && !current_locked() && cycle - unlock_cycle >= 12 && since_run > 12) ? 0 : 1;
        if (run_state == RUN_UNKNOWN || run_state == RUN_GOING_ON) expect_error = 2;
      end
    end else if (index == REG_LATENCY && transfer_write && (transfer_data[6:0] < 4 || transfer_data[6:0] > 120 || transfer_data[31:7] != 0)) begin
      expect_error = 1;
    end
    if (expect_error == 1 && pslverr !== 1'b1) fail($sformatf("transfer to %h ends without pslverr", transfer_addr));
    if (expect_error == 0 && pslverr !== 1'b0) fail($sformatf("transfer to %h ends with pslverr", transfer_addr));
    if (pslverr === 1'b1 && expect_at_once == 1 && !at_once) fail($sformatf("refused transfer to %h took %0d access cycles", transfer_addr, transfer_access));
    if (pslverr === 1'b1 && prdata !== 32'd0) fail($sformatf("prdata is %h with pslverr", prdata));

    // data words that the hold register and the tiles' write data register keep
    if (pslverr !== 1'b1 || !at_once) begin
      if (transfer_reset || released || pslverr === 1'bx) begin
        core_word_known = 1'b0;
        win_word_known = 1'b0;
      end else begin
        core_word = transfer_data;
        core_word_known = 1'b1;
        if (index >= REG_WIN && index < REG_PED) begin
          win_word = transfer_data;
          win_word_known = 1'b1;
        end
      end
    end

    if (transfer_write && index >= REG_WIN && index < REG_PED) begin
      if (pslverr === 1'b0) win_to[index - REG_WIN] = cycle;
      else if (!fresh_reset) win_from[index - REG_WIN] = -1;
    end
    if (transfer_write && (index == REG_COEF || index == REG_SHIFT) && filter_to == PENDING) filter_to = cycle;

    if (pslverr === 1'b1) begin
      if (fresh_reset && transfer_write && index >= REG_PED) write_maybe(index, transfer_data);
      if (transfer_write && index == REG_CTRL) run_state = (reg_value[REG_CTRL][0] && !transfer_reset) ? RUN_ON : RUN_OFF;
      return;
    end
    if (pslverr !== 1'b0) return;

    if (transfer_write) begin
      if (index == REG_CTRL) begin
        if (transfer_data[0] && run_state != RUN_ON) run_change_p = pcycle;
        if (!transfer_data[0] && run_state != RUN_OFF) begin
          run_change_p = pcycle;
          run_off_cycle = cycle;
        end
        run_state = transfer_data[0] ? RUN_ON : RUN_OFF;
      end
      if (index == DEC_STATUS) begin
        for (int b = 1; b < 4; b++)
          if (transfer_data[b]) begin
            status_clear_from[b] = transfer_from_cycle;
            status_clear_to[b] = cycle;
          end
      end else if (index >= 0) begin
        set_reg(index, transfer_data & write_mask(index));
      end
      return;
    end

    case (index)
      DEC_ID: if (prdata !== {16'h5254, 8'h01, 8'(R)}) fail($sformatf("ID reads %h", prdata));
      DEC_STATUS: begin
        int locked_bit;
        locked_bit = 2;
        if (lock_steady(transfer_from_cycle)) locked_bit = current_locked() ? 1 : 0;
        if (have_phase && cr_lock[slot_of(seq)] == MAYBE) locked_bit = 2;
        if (locked_bit != 2 && prdata[0] !== locked_bit[0]) fail($sformatf("STATUS.locked reads %b", prdata[0]));
        for (int b = 1; b < 4; b++) begin
          int wanted;
          wanted = status_expect(b, transfer_from_cycle, cycle);
          if (wanted != 2 && prdata[b] !== wanted[0]) fail($sformatf("STATUS bit %0d reads %b, expected %0d", b, prdata[b], wanted));
        end
        if (prdata[31:4] !== 0) fail($sformatf("STATUS reserved bits read %h", prdata));
      end
      DEC_XING: begin
        if (current_locked() && lock_steady(transfer_from_cycle)) begin
          longint low;
          longint high;
          low = (transfer_from_cycle - STATUS_LAG - phase_base) >> 2;
          high = (cycle - phase_base) >> 2;
          if (wrap(longint'(prdata) - low, 128) > high - low || prdata[31:7] !== 0)
            fail($sformatf("XING reads %0d, expected %0d to %0d modulo 128", prdata, wrap(low, 128), wrap(high, 128)));
        end else if (!current_locked() && lock_steady(transfer_from_cycle) && !(have_phase && cr_lock[slot_of(seq)] == MAYBE)) begin
          if (prdata !== 32'd0) fail($sformatf("XING reads %0d without the lock", prdata));
        end
      end
      default: if (index >= 0) check_read(index, prdata);
    endcase
  endtask

  always @(posedge pclk) begin
    if (apb_check_on && !scan_blind && scan_en !== 1'b1) begin
      if ((!presetn || pready !== 1'b1) && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0))
        fail($sformatf("pready %b, pslverr %b, prdata %h outside the end of a transfer", pready, pslverr, prdata));
      if (pready === 1'b1 && psel !== 1'b1) fail("pready high without psel");
    end
    if (!presetn) begin
      apb_check_on = check_on;
      if (transfer_on && transfer_write) write_maybe(decode(transfer_addr), transfer_data);
      if (transfer_on) begin
        core_word_known = 1'b0;
        win_word_known = 1'b0;
      end
      transfer_on = 1'b0;
      if (check_on && psel === 1'b1 && penable === 1'b1 && pready === 1'b1) fail("a transfer completes while presetn is low");
    end else if (psel === 1'b1 && penable !== 1'b1) begin
      transfer_on = 1'b1;
      transfer_addr = paddr;
      transfer_write = pwrite;
      transfer_data = pwdata;
      transfer_access = 0;
      transfer_from_cycle = cycle;
      transfer_from_p = pcycle;
      transfer_reset = !rst_n;
      if (pwrite === 1'b1 && decode(paddr) >= REG_WIN && decode(paddr) < REG_PED) begin
        int w;
        w = decode(paddr) - REG_WIN;
        win_old[w] = reg_value[REG_WIN + w];
        win_new[w] = pwdata & write_mask(REG_WIN + w);
        win_from[w] = cycle;
        win_to[w] = PENDING;
      end
      if (pwrite === 1'b1 && (decode(paddr) == REG_COEF || decode(paddr) == REG_SHIFT)) filter_write_begins();
      if (pwrite && decode(paddr) == REG_CTRL && run_state != RUN_UNKNOWN) begin
        if (pwdata[0] && run_state == RUN_OFF) run_state = RUN_GOING_ON;
        if (!pwdata[0] && run_state == RUN_ON) run_state = RUN_GOING_OFF;
      end
    end else if (transfer_on && psel === 1'b1 && penable === 1'b1) begin
      transfer_access++;
      if (!rst_n || reset_fall_p > transfer_from_p) transfer_reset = 1'b1;
      if (pready === 1'b1) begin
        transfer_on = 1'b0;
        if (check_on) complete_transfer();
      end else if (transfer_access > 64) begin
        fail($sformatf("transfer to %h has no pready after 64 cycles", transfer_addr));
        transfer_on = 1'b0;
      end
    end
    pcycle++;
  end

endmodule
