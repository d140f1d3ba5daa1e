// LATENCY write across the release of both resets, with its end and its effect checked.
`timescale 1ns/1ps
module apb_release_tb;
  import rtu_pkg::*;

  localparam real CLK_NS = 6.666;
  localparam real PCLK_NS = 20.0;
  localparam real STEP_NS = 0.5;
  localparam real SWEEP_NS = 3.0 * PCLK_NS;  // rst_n release after presetn rises
  localparam int RESET_CYCLES = 8;           // pclk edges from the reset to E1
  localparam int HANG_CYCLES = 40;
  localparam int SETTLE_CYCLES = 8;          // pclk cycles from the last release to the read
  localparam int HELD_REPEATS = 10;

  localparam int LEADS = 3;
  localparam real LEAD_NS [LEADS] = '{9.3, 2.0, 17.0};  // presetn rising ahead of E1

  // case as found, with presetn 9.3 ns ahead of E1 and rst_n 1.8 ns ahead of E3
  localparam real FOUND_LEAD_NS = 9.3;
  localparam real FOUND_DELAY_NS = FOUND_LEAD_NS + 2.0 * PCLK_NS - 1.8;
  localparam int FOUND_EDGE = 3;

  localparam logic [15:0] ADDR_LATENCY = 16'h000C;
  localparam logic [31:0] RESET_LATENCY = 32'd64;
  localparam logic [31:0] NEW_LATENCY = 32'd6;

  typedef enum int {
    WRITTEN,
    LOST,
    SERVED,
    LATE,
    HUNG,
    BUS,
    READ_BACK
  } failure_t;

  localparam int FAILURES = 7;
  localparam string FAILURE_NAME [FAILURES] = '{"written while refused", "OKAY but not written", "served in reset",
                                                "late refusal", "hung", "bus", "read back"};

  // Release classes of rst_n for the tables, by the pclk edges around it.
  localparam int CLASSES = 5;
  localparam string CLASS_NAME [CLASSES] = '{"held", "before E1", "E1 to E2", "E2 to E3", "E3 to E4"};
  localparam int ENDINGS = 5;                // OKAY, then refused in access cycle 1, 2, 3, later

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

  // FAILURES
  // Each scenario counts once for every kind of failure it shows, and the
  // first few of each kind are printed.
  int    failed [FAILURES];
  int    shown [FAILURES];
  bit    seen [FAILURES];
  string scenario_name;

  function automatic void fail(input failure_t kind, input string what);
    seen[kind] = 1'b1;
    shown[kind]++;
    if (shown[kind] <= 5) $display("ERROR at %0.3f ns: %s: %s", $realtime, scenario_name, what);
  endfunction

  // BUS MONITOR
  // The first pready of a transfer is noted, and the count of pready edges
  // is cleared as a transfer starts.
  int          ends;
  bit          end_refused;
  logic [31:0] end_data;

  always @(posedge pclk) begin
    if (pready === 1'b1) begin
      if (ends == 0) begin
        end_refused = pslverr !== 1'b0;
        end_data = prdata;
      end
      ends++;
      if (psel !== 1'b1 || penable !== 1'b1) fail(BUS, "pready high outside an access cycle");
    end else if (pslverr !== 1'b0 || prdata !== '0) begin
      fail(BUS, $sformatf("pslverr %b and prdata %h without pready", pslverr, prdata));
    end
    if (pslverr === 1'b1 && prdata !== '0) fail(BUS, $sformatf("prdata %h with pslverr", prdata));
  end

  // APB
  // Called at a falling pclk edge, so the setup cycle runs from the rising
  // edge before to the one after. Cycles counts the access cycles taken.
  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] data,
                          output int cycles, output bit ended);
    ends = 0;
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

  // SCENARIOS
  int         scenarios;
  int         okay;
  int         refused_count;
  int         bad;
  int         table_count [3][CLASSES][ENDINGS];  // by first access edge E2 to E4
  int         table_total [3][CLASSES];
  bit         trace;
  string      last_result;
  string      found_result;

  function automatic int release_class(input bit held, input real release_at, input realtime e1);
    if (held) return 0;
    if (release_at < e1) return 1;
    if (release_at < e1 + PCLK_NS) return 2;
    if (release_at < e1 + 2.0 * PCLK_NS) return 3;
    return 4;
  endfunction

  // Both domains are reset, presetn rises lead ns ahead of E1 and rst_n
  // delay ns after presetn unless held, and LATENCY is written with the
  // first access cycle at E(first_edge), then read back.
  task automatic scenario(input real lead, input bit held, input real delay, input int first_edge);
    realtime     e1;
    realtime     release_at;
    realtime     first_access;
    int          cycles;
    bit          ended;
    bit          refused;
    int          read_cycles;
    bit          read_ended;
    logic [31:0] latency;
    int          allowed;
    int          ending;
    string       ending_name;
    string       release_text;

    for (int kind = 0; kind < FAILURES; kind++) seen[kind] = 1'b0;
    if (held) release_text = "held";
    else release_text = $sformatf("%0.1f ns after presetn", delay);
    scenario_name = $sformatf("presetn %0.1f ns ahead of E1, rst_n %s, first access cycle at E%0d", lead, release_text, first_edge);

    // reset of both domains
    @(posedge pclk);
    #(1.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES - 1) @(posedge pclk);
    e1 = $realtime + PCLK_NS;
    first_access = e1 + (first_edge - 1) * PCLK_NS;
    #(PCLK_NS - lead);
    presetn = 1'b1;
    release_at = $realtime + delay;

    // release and write
    fork
      begin
        if (!held) begin
          #(delay);
          rst_n = 1'b1;
        end
      end
      begin
        repeat (first_edge - 1) @(posedge pclk);
        @(negedge pclk);
        transfer(ADDR_LATENCY, 1'b1, NEW_LATENCY, cycles, ended);
      end
    join
    refused = end_refused;

    if (!ended) fail(HUNG, "the write hangs");
    else if (ends != 1) fail(BUS, $sformatf("%0d pready edges in one write", ends));

    // A refusal comes in the first access cycle, or in the second where the
    // first began at E2, because the front end decides only at E3.
    allowed = first_edge == 2 ? 2 : 1;
    if (ended && refused && cycles > allowed)
      fail(LATE, $sformatf("pslverr in access cycle %0d, at most %0d allowed", cycles, allowed));
    if (ended && !refused && (held || release_at > first_access))
      fail(SERVED, "OKAY with rst_n low as the first access cycle began");

    // read back once both domains are out of reset
    if (held) rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge pclk);
    transfer(ADDR_LATENCY, 1'b0, 32'd0, read_cycles, read_ended);
    latency = end_data;
    if (!read_ended) fail(HUNG, "the read hangs");
    else if (end_refused) fail(READ_BACK, "the read ends with pslverr");
    else if (ended && refused && latency === NEW_LATENCY) fail(WRITTEN, "LATENCY reads 6 after a refused write");
    else if (ended && !refused && latency !== NEW_LATENCY) fail(LOST, $sformatf("LATENCY reads %0d after an OKAY write", latency));
    else if (latency !== NEW_LATENCY && latency !== RESET_LATENCY) fail(READ_BACK, $sformatf("LATENCY reads %0d", latency));

    // tally
    scenarios++;
    if (ended && refused) refused_count++;
    if (ended && !refused) okay++;
    ending = !ended ? ENDINGS - 1 : !refused ? 0 : cycles < ENDINGS - 1 ? cycles : ENDINGS - 1;
    if (!ended) ending_name = "hung";
    else if (refused) ending_name = "pslverr";
    else ending_name = "OKAY";
    table_count[first_edge-2][release_class(held, release_at, e1)][ending]++;
    table_total[first_edge-2][release_class(held, release_at, e1)]++;
    for (int kind = 0; kind < FAILURES; kind++) failed[kind] += int'(seen[kind]);
    if (seen.or() != 0) bad++;
    last_result = $sformatf("%s in access cycle %0d, LATENCY %0d", ending_name, cycles, latency);
    if (trace)
      $display("SCENARIO lead %0.1f held %0d delay %0.1f rst_n %0.2f after E1 edge E%0d ended %0d pslverr %0d cycle %0d latency %0d",
               lead, held, delay, release_at - e1, first_edge, ended, refused, cycles, latency);
  endtask

  function automatic string failure_counts();
    string text;
    text = $sformatf("%s %0d", FAILURE_NAME[0], failed[0]);
    for (int kind = 1; kind < FAILURES; kind++) text = {text, $sformatf(", %s %0d", FAILURE_NAME[kind], failed[kind])};
    return text;
  endfunction

  // SEQUENCE
  initial begin
    scenarios = 0;
    okay = 0;
    refused_count = 0;
    bad = 0;
    found_result = "";
    trace = $test$plusargs("trace");
    for (int kind = 0; kind < FAILURES; kind++) begin
      failed[kind] = 0;
      shown[kind] = 0;
    end
    for (int edge_index = 0; edge_index < 3; edge_index++)
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        table_total[edge_index][class_index] = 0;
        for (int ending = 0; ending < ENDINGS; ending++) table_count[edge_index][class_index][ending] = 0;
      end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    ends = 0;

    // Three clk periods are 2 ps short of a pclk period, so clk drifts
    // against pclk from one scenario to the next and the sweep meets the
    // core's reset synchronizer at many clk phases.
    scenario(FOUND_LEAD_NS, 1'b0, FOUND_DELAY_NS, FOUND_EDGE);
    found_result = last_result;
    for (int lead = 0; lead < LEADS; lead++) begin
      for (int step = 0; step * STEP_NS <= SWEEP_NS; step++)
        for (int first_edge = 2; first_edge <= 4; first_edge++) scenario(LEAD_NS[lead], 1'b0, step * STEP_NS, first_edge);
      for (int repeat_index = 0; repeat_index < HELD_REPEATS; repeat_index++)
        for (int first_edge = 2; first_edge <= 4; first_edge++) scenario(LEAD_NS[lead], 1'b1, 0.0, first_edge);
    end

    // endings by first access edge and rst_n release
    for (int edge_index = 0; edge_index < 3; edge_index++)
      for (int class_index = 0; class_index < CLASSES; class_index++)
        if (table_total[edge_index][class_index] != 0)
          $display("E%0d, rst_n %s: OKAY %0d, pslverr in access cycle 1 %0d, 2 %0d, 3 %0d, later or hung %0d",
                   edge_index + 2, CLASS_NAME[class_index], table_count[edge_index][class_index][0],
                   table_count[edge_index][class_index][1], table_count[edge_index][class_index][2],
                   table_count[edge_index][class_index][3], table_count[edge_index][class_index][4]);

    $display("%s: %0d scenarios, %0d OKAY, %0d refused, case as found (%s), failed scenarios %0d (%s)",
             (bad == 0 && scenarios > 0 && okay > 0 && refused_count > 0) ? "APB RELEASE PASS" : "APB RELEASE FAIL",
             scenarios, okay, refused_count, found_result, bad, failure_counts());
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5.0e6);
    $display("APB RELEASE FAIL: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

endmodule
