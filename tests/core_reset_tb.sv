// Core reset asserted at every pclk phase of an APB transfer, with the end of the transfer checked.
`timescale 1ns/1ps
module core_reset_tb;
  import rtu_pkg::*;

  localparam real CLK_NS = 6.666;
  localparam real PCLK_NS = 20.0;
  localparam real STEP_NS = 0.5;
  localparam real RESET_NS = 16.0 * CLK_NS + 2.0;  // above 16 clk and 4 pclk cycles
  localparam int HANG_CYCLES = 40;
  localparam int SETTLE_CYCLES = 8;         // pclk cycles from the release to the next transfer

  localparam logic [15:0] ADDR_COEF = 16'h0010;
  localparam logic [15:0] ADDR_PED = 16'h8000;
  localparam logic [31:0] COEF_RESET = 32'h00001;

  // Outcome by the front end's state at the reset edge: (a) answer already
  // on the bus, (b) acknowledge inside the synchronizer, (c) anything
  // earlier, or the transfer already over.
  typedef enum int {
    ANSWERED,
    ACKNOWLEDGED,
    CUT,
    ENDED
  } outcome_t;

  localparam int OUTCOMES = 4;
  localparam string OUTCOME_NAME [OUTCOMES] = '{"(a)", "(b)", "(c)", "after the end"};

  // CLOCKS
  logic clk;
  logic pclk;

  initial begin
    clk = 1'b0;
    #(0.5);
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(1.3);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // DUT
  logic                  rst_n;
  logic                  nbr_w_valid;
  logic                  nbr_w_first;
  logic [NBR_DATA_W-1:0] nbr_w_data;
  logic                  ro_valid;
  logic                  ro_first;
  logic [RO_DATA_W-1:0]  ro_data;
  logic                  hit_valid;
  logic                  hit_first;
  logic [HIT_DATA_W-1:0] hit_data;
  logic                  presetn;
  logic [15:0]           paddr;
  logic                  psel;
  logic                  penable;
  logic                  pwrite;
  logic [31:0]           pwdata;
  logic [31:0]           prdata;
  logic                  pready;
  logic                  pslverr;
  logic [8:0]            scan_out;

  rtu_region dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (1'b0),
    .smp_first  (1'b0),
    .smp_slot   ('0),
    .smp_data   ('0),
    .nbr_e_valid(1'b0),
    .nbr_e_first(1'b0),
    .nbr_e_data ('0),
    .nbr_w_valid(nbr_w_valid),
    .nbr_w_first(nbr_w_first),
    .nbr_w_data (nbr_w_data),
    .l1a        (1'b0),
    .ro_valid   (ro_valid),
    .ro_first   (ro_first),
    .ro_data    (ro_data),
    .hit_valid  (hit_valid),
    .hit_first  (hit_first),
    .hit_data   (hit_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  int errors;

  function automatic void error(input string what);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  // BUS MONITOR
  // Every rising pclk edge is noted, and so is each pready seen at one.
  // The count is cleared as a transfer starts.
  realtime     last_edge;
  int          ends;
  realtime     end_at;
  bit          end_refused;
  logic [31:0] end_data;

  always @(posedge pclk) begin
    if (pready === 1'b1) begin
      if (ends == 0) begin
        end_at = $realtime;
        end_refused = pslverr !== 1'b0;
        end_data = prdata;
      end
      ends++;
      if (psel !== 1'b1 || penable !== 1'b1) error("pready high outside an access cycle");
    end else if (pslverr !== 1'b0 || prdata !== '0) begin
      error($sformatf("pslverr %b and prdata %h without pready", pslverr, prdata));
    end
    if (pslverr === 1'b1 && prdata !== '0) error($sformatf("prdata %h with pslverr", prdata));
    last_edge = $realtime;
  end

  // APB
  // The transfer starts at once, so the caller knows when psel rises.
  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] data,
                          output bit ended);
    int cycles;
    psel = 1'b1;
    penable = 1'b0;
    paddr = address;
    pwrite = write;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    ended = 1'b0;
    while (!ended && cycles < HANG_CYCLES) begin
      @(posedge pclk);
      cycles++;
      ended = pready === 1'b1;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_access(input logic [15:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit refused);
    bit ended;
    @(negedge pclk);
    ends = 0;
    transfer(address, write, data, ended);
    read_data = end_data;
    refused = end_refused;
    if (!ended) begin
      error($sformatf("transfer to %h hangs", address));
      refused = 1'b1;
    end
  endtask

  task automatic apb_expect(input logic [15:0] address, input bit write, input logic [31:0] data, output logic [31:0] read_data);
    bit refused;
    apb_access(address, write, data, read_data, refused);
    if (refused) error($sformatf("%s of %h ends with pslverr", write ? "write" : "read", address));
  endtask

  function automatic logic [15:0] ped_address(input int memory, input int word, input int half);
    return ADDR_PED + 16'(memory * 16'h800 + 8 * word + 4 * half);
  endfunction

  // a COEF value with every field nonzero, so that a partly cleared read shows
  function automatic logic [31:0] coef_value();
    logic [31:0] value;
    value = '0;
    for (int tap = 0; tap < TAPS; tap++) value[tap*COEF_W +: COEF_W] = COEF_W'(1 + $urandom % 15);
    return value;
  endfunction

  // SWEEP
  int      shown [OUTCOMES];
  int      points [2][OUTCOMES];
  int      failed [2][OUTCOMES];
  int      synchronized [2];              // (b) with the acknowledge at the synchronizer's output
  int      written [2];                   // (c) writes found performed afterwards
  realtime span [2];

  // A few misses of each class are printed, so that each kind shows.
  function automatic void point_error(input outcome_t outcome, input string what);
    errors++;
    shown[outcome]++;
    if (shown[outcome] <= 10) $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic outcome_t classify();
    if (ends > 0) return ENDED;
    if (pready) return ANSWERED;
    if (dut.u_apb.request && (dut.u_acknowledge_sync.stage1 || dut.u_acknowledge_sync.q)) return ACKNOWLEDGED;
    return CUT;
  endfunction

  // One transfer, COEF read (ped 0) or PED write (ped 1), with rst_n falling
  // at the given time after psel rises, then the next transfer after the
  // reset.
  task automatic sweep_point(input bit ped, input real offset);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] read_data;
    logic [31:0] answer;
    bit          ended;
    bit          refused;
    bit          at_output;
    outcome_t    outcome;
    realtime     edge_before;
    int          end_edge;
    int          want_edge;
    bit          want_refused;
    int          errors_before;
    string       what;

    // known state ahead of the transfer
    if (ped) begin
      address = ped_address($urandom % TILES, $urandom % 256, $urandom % 2);
      apb_expect(address, 1'b0, 32'd0, old_value);
      do value = $urandom; while (value == old_value);
    end else begin
      address = ADDR_COEF;
      value = coef_value();
      apb_expect(ADDR_COEF, 1'b1, value, read_data);
    end
    repeat (2) @(negedge pclk);

    // transfer and reset
    @(negedge pclk);
    ends = 0;
    errors_before = errors;
    fork
      transfer(address, ped, value, ended);
      begin
        #(offset);
        edge_before = last_edge;
        outcome = classify();
        at_output = dut.u_acknowledge_sync.q;
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    repeat (SETTLE_CYCLES) @(negedge pclk);
    end_edge = int'((end_at - edge_before) / PCLK_NS);
    refused = end_refused;
    answer = end_data;

    what = $sformatf("%s, rst_n at +%0.2f ns, class %s", ped ? "PED write" : "COEF read", offset, OUTCOME_NAME[outcome]);
    if (!ended) point_error(outcome, $sformatf("%s: the transfer hangs", what));
    else if (ends != 1) point_error(outcome, $sformatf("%s: %0d pready pulses", what, ends));
    if (ended && outcome != ENDED && end_edge > 4) point_error(outcome, $sformatf("%s: ends at P%0d, after P4", what, end_edge));

    // expected end
    // A class (b) answer is taken one edge later when the acknowledge is
    // still in the synchronizer's first stage at the reset edge.
    want_refused = outcome == CUT;
    case (outcome)
      ANSWERED: want_edge = 1;
      ACKNOWLEDGED: want_edge = at_output ? 2 : 3;
      CUT: want_edge = 4;
      default: want_edge = -1;
    endcase
    if (ended && want_edge >= 0 && end_edge != want_edge)
      point_error(outcome, $sformatf("%s: ends at P%0d, expected P%0d", what, end_edge, want_edge));
    if (ended && refused != want_refused)
      point_error(outcome, $sformatf("%s: pslverr %b, expected %b", what, refused, want_refused));
    if (ended && !ped && !refused && answer !== value)
      point_error(outcome, $sformatf("%s: reads %h, written %h", what, answer, value));
    if (ended && refused && answer !== '0)
      point_error(outcome, $sformatf("%s: prdata %h with pslverr", what, answer));

    // next transfer after the reset
    if (ped) begin
      apb_expect(address, 1'b0, 32'd0, read_data);
      if (ended && !refused && read_data !== value)
        point_error(outcome, $sformatf("%s: memory holds %h after an OKAY write of %h", what, read_data, value));
      else if (read_data !== value && read_data !== old_value)
        point_error(outcome, $sformatf("%s: memory holds %h, neither old %h nor new %h", what, read_data, old_value, value));
      if (outcome == CUT && read_data === value) written[ped]++;
    end else begin
      apb_expect(ADDR_COEF, 1'b0, 32'd0, read_data);
      if (read_data !== COEF_RESET) point_error(outcome, $sformatf("%s: COEF reads %h after the reset", what, read_data));
    end

    points[ped][outcome]++;
    if (outcome == ACKNOWLEDGED && at_output) synchronized[ped]++;
    if (errors != errors_before) failed[ped][outcome]++;
  endtask

  // reference transfer without a reset, to size the sweep
  task automatic measure(input bit ped);
    logic [15:0] address;
    logic [31:0] read_data;
    realtime     started;
    bit          ended;
    address = ped ? ped_address(0, 0, 0) : ADDR_COEF;
    apb_expect(address, 1'b0, 32'd0, read_data);
    @(negedge pclk);
    ends = 0;
    started = $realtime;
    transfer(address, ped, read_data, ended);
    if (!ended || end_refused) error($sformatf("reference %s fails", ped ? "PED write" : "COEF read"));
    span[ped] = end_at - started + 2.0 * PCLK_NS;
  endtask

  function automatic string counts(input bit ped);
    int sum;
    sum = 0;
    for (int outcome = 0; outcome < OUTCOMES; outcome++) sum += points[ped][outcome];
    return $sformatf("%0d points ((a) %0d, (b) %0d [%0d at P1, %0d at P2], (c) %0d, after %0d)", sum,
                     points[ped][ANSWERED], points[ped][ACKNOWLEDGED], synchronized[ped],
                     points[ped][ACKNOWLEDGED] - synchronized[ped], points[ped][CUT], points[ped][ENDED]);
  endfunction

  // SEQUENCE
  initial begin
    int total;
    int bad;
    errors = 0;
    ends = 0;
    last_edge = 0.0;
    for (int ped = 0; ped < 2; ped++) begin
      for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
        points[ped][outcome] = 0;
        failed[ped][outcome] = 0;
      end
      synchronized[ped] = 0;
      written[ped] = 0;
    end
    for (int outcome = 0; outcome < OUTCOMES; outcome++) shown[outcome] = 0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge pclk);

    for (int ped = 0; ped < 2; ped++) begin
      measure(ped);
      for (int step = 0; STEP_NS * (step + 0.5) < span[ped]; step++) sweep_point(ped, STEP_NS * (step + 0.5));
    end

    // result
    total = 0;
    bad = 0;
    for (int ped = 0; ped < 2; ped++)
      for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
        total += points[ped][outcome];
        bad += failed[ped][outcome];
        if (outcome != ENDED && points[ped][outcome] == 0) begin
          error($sformatf("no %s point of class %s", ped ? "PED write" : "COEF read", OUTCOME_NAME[outcome]));
          bad++;
        end
      end
    $display("%s: COEF read %s, PED write %s with %0d of (c) written, failed points (a) %0d, (b) %0d, (c) %0d, after %0d",
             (bad == 0 && errors == 0 && total > 0) ? "CORE RESET PASS" : "CORE RESET FAIL", counts(0), counts(1), written[1],
             failed[0][ANSWERED] + failed[1][ANSWERED], failed[0][ACKNOWLEDGED] + failed[1][ACKNOWLEDGED],
             failed[0][CUT] + failed[1][CUT], failed[0][ENDED] + failed[1][ENDED]);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2.0e6);
    $display("CORE RESET FAIL: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

endmodule
