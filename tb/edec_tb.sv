// Top-level testbench of the entropy decoder
module edec_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PIC_SIZE = 12'h008;
  localparam logic [11:0] ADDR_SLICE = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_BIN_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_CYCLE_COUNT = 12'h020;
  localparam logic [11:0] ADDR_STALL_COUNT = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h45444543;
  localparam logic [31:0] PIC_SIZE_MASK = 32'h1FFF_1FFF;
  localparam logic [31:0] SLICE_MASK = 32'h0001_7F7F;
  localparam logic [31:0] IRQ_MASK = 32'h0000_0003;
  localparam logic [31:0] ALL = 32'hFFFF_FFFF;
  localparam logic [31:0] BUSY = 32'h0000_0001;
  localparam logic [31:0] CORE_IN_RESET = 32'h0000_0002;
  localparam logic [31:0] LAST_SLICE_FIELDS = 32'hFFFF_000C;
  localparam logic [31:0] DONE = 32'h0000_0001;
  localparam logic [31:0] ERROR = 32'h0000_0002;

  // Case sizes
  localparam int SLICES_MAX = 64;
  localparam int CONFIG_WORDS_MAX = 3 + 5 * SLICES_MAX;
  localparam int BS_WORDS_MAX = 16384;
  localparam int SE_WORDS_MAX = 65536;
  localparam int CG_WORDS_MAX = 32768;

  // Bitstream FIFO entries
  localparam int FIFO_WORDS = 128;

  // Clocks
  localparam real AHB_PERIOD_NS = 2.5;
  localparam real AHB_PHASE_NS = 0.317;
  localparam real AHB_HOLD_NS = 0.1;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ahb_hclk = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         bs_valid;
  logic         bs_ready;
  logic [127:0] bs_data;
  logic         bs_last;
  logic         se_valid;
  logic         se_ready;
  logic [63:0]  se_data;
  logic         cg_valid;
  logic         cg_ready;
  logic [255:0] cg_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Run settings
  string        test_name = "";
  string        test_list = "";
  string        test_names [$];
  string        case_list = "";
  string        case_name = "";
  string        case_names [$];
  int unsigned  seed = 1;
  real          period_ns = 1.176;
  logic [31:0]  random_state = 32'h1;
  string        phase = "power-on reset";
  realtime      ahb_rise_time = 0.0;

  // Case
  logic [31:0]  config_words [CONFIG_WORDS_MAX];
  int           slice_total = 0;
  logic [31:0]  pic_size = '0;
  logic [31:0]  slice_value [SLICES_MAX];
  int           bs_first [SLICES_MAX];
  int           se_first [SLICES_MAX];
  int           se_count [SLICES_MAX];
  int           cg_first [SLICES_MAX];
  int           cg_count [SLICES_MAX];
  logic [31:0]  bin_count_expected [SLICES_MAX];
  int           bs_total = 0;
  int           source_end = 0;
  int           se_total = 0;
  int           cg_total = 0;
  longint       ideal_cycles = 0;

  // Port control
  logic         checking = 1'b0;
  logic         core_held;
  logic         port_held;
  int           fall_edges = 8;
  realtime      core_fall_time = 0.0;
  int           release_edges = 8;
  longint       cycle = 0;
  longint       watchdog_cycles = 2_000_000;
  logic         source_enable = 1'b1;
  logic         source_stalls = 1'b0;
  int           source_pace = 0;
  int           source_restart_request = 0;
  int           source_restart_index = 0;
  int           source_index;
  int           source_refused;
  logic         sink_stalls = 1'b0;
  logic         sink_hold = 1'b0;
  int           current_slice = 0;
  int           se_limit = 0;
  int           se_slice_first = 0;
  int           se_rewind_request = 0;
  int           se_rewind_index = 0;
  int           se_received;
  longint       se_last_cycle;
  int           se_refused;
  int           cg_limit = 0;
  int           cg_slice_first = 0;
  int           cg_rewind_request = 0;
  int           cg_rewind_index = 0;
  int           cg_received;
  longint       cg_last_cycle;
  int           cg_refused;
  logic         irq_quiet = 1'b0;

  // Throughput
  longint       start_cycle [SLICES_MAX];
  longint       first_accept_cycle [SLICES_MAX];
  longint       end_cycle [SLICES_MAX];
  int           watch_slice = 0;

  // START trials
  string        trial = "";
  logic         words_barred = 1'b0;
  string        barred_reason = "";
  int           ahb_edges_since_rise = 0;
  longint       reference_cycles [SLICES_MAX];
  longint       reference_stalls [SLICES_MAX];

  // Design
  edec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .bs_valid      (bs_valid),
    .bs_ready      (bs_ready),
    .bs_data       (bs_data),
    .bs_last       (bs_last),
    .se_valid      (se_valid),
    .se_ready      (se_ready),
    .se_data       (se_data),
    .cg_valid      (cg_valid),
    .cg_ready      (cg_ready),
    .cg_data       (cg_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Stream DMA, reconstruction block and firmware
  bs_source #(
    .WORDS_MAX (BS_WORDS_MAX)
  ) u_source (
    .clk             (clk),
    .core_held       (core_held),
    .checking        (checking),
    .bs_valid        (bs_valid),
    .bs_ready        (bs_ready),
    .bs_data         (bs_data),
    .bs_last         (bs_last),
    .enable          (source_enable),
    .word_total      (source_end),
    .stalls          (source_stalls),
    .pace            (source_pace),
    .restart_request (source_restart_request),
    .restart_index   (source_restart_index),
    .index           (source_index),
    .refused         (source_refused)
  );

  stream_sink #(
    .PORT      ("se"),
    .WIDTH     (64),
    .WORDS_MAX (SE_WORDS_MAX)
  ) u_se (
    .clk            (clk),
    .core_held      (core_held),
    .checking       (checking),
    .cycle          (cycle),
    .valid          (se_valid),
    .ready          (se_ready),
    .data           (se_data),
    .stalls         (sink_stalls),
    .hold           (sink_hold),
    .limit          (se_limit),
    .slice_number   (current_slice),
    .slice_first    (se_slice_first),
    .rewind_request (se_rewind_request),
    .rewind_index   (se_rewind_index),
    .count          (se_received),
    .last_cycle     (se_last_cycle),
    .refused        (se_refused)
  );

  stream_sink #(
    .PORT      ("cg"),
    .WIDTH     (256),
    .WORDS_MAX (CG_WORDS_MAX)
  ) u_cg (
    .clk            (clk),
    .core_held      (core_held),
    .checking       (checking),
    .cycle          (cycle),
    .valid          (cg_valid),
    .ready          (cg_ready),
    .data           (cg_data),
    .stalls         (sink_stalls),
    .hold           (sink_hold),
    .limit          (cg_limit),
    .slice_number   (current_slice),
    .slice_first    (cg_slice_first),
    .rewind_request (cg_rewind_request),
    .rewind_index   (cg_rewind_index),
    .count          (cg_received),
    .last_cycle     (cg_last_cycle),
    .refused        (cg_refused)
  );

  ahb_master u_ahb (
    .ahb_hclk      (ahb_hclk),
    .checking      (checking),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // Clocks
  // The fabric clock starts 317 ps late, so that its edges never meet those
  // of the 1176 ps core clock.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(AHB_PHASE_NS);
    forever begin
      #(AHB_PERIOD_NS / 2.0);
      if (!ahb_hclk)
        ahb_rise_time = $realtime;
      ahb_hclk = ~ahb_hclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Core reset
  // The ports are held in reset from the fourth clk edge after rst_n falls
  // to the third edge after it rises, as the synchronizer gives them without
  // metastability. Transfers at the edges before count as usual. With the
  // FIFO empty, bs_ready must be high at the fourth edge after the rise.
  // Port values before the first reset has reached the ports are not judged.
  assign port_held = fall_edges >= 3 && (!rst_n || release_edges <= 2);
  assign core_held = port_held || !checking;

  always @(posedge clk) begin
    if (checking && rst_n && release_edges == 3 && !bs_ready)
      fail("bs_ready is still low four clk edges after rst_n rose");
    if (port_held)
      checking <= 1'b1;
    fall_edges <= fall_edges < 8 ? fall_edges + 1 : 8;
    release_edges <= !rst_n ? 0 : release_edges < 8 ? release_edges + 1 : 8;
  end

  always @(negedge rst_n) begin
    fall_edges = 0;
    core_fall_time = $realtime;
  end

  // Ports at the edges after rst_n falls
  // The ports go on as usual up to the third edge, so bs_ready, when high at
  // the first edge, stays high at the second and third while the FIFO has
  // room. A case shorter than the FIFO always leaves it room. A synchronizer
  // that clears at once when rst_n falls would drop bs_ready after the first.
  logic bs_ready_at_fall = 1'b0;

  always @(posedge clk) begin
    if (fall_edges == 0)
      bs_ready_at_fall <= bs_ready;
    if (checking && (fall_edges == 1 || fall_edges == 2) && bs_ready_at_fall && bs_total < FIFO_WORDS && !bs_ready)
      fail($sformatf("bs_ready is low at clk edge %0d after rst_n fell, before the ports enter reset after the third edge",
                     fall_edges + 1));
  end

  // Synchronous port outputs
  // bs_ready, se_valid and cg_valid may change only in the time step of a
  // rising clk edge. A change between edges would reach the flops of the
  // stream DMA or the reconstruction block anywhere in their cycle, where
  // their paths from the port are not timed.
  realtime clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(bs_ready or se_valid or cg_valid)
    if (checking && $realtime != clk_rise_time)
      fail($sformatf("bs_ready %b, se_valid %b, cg_valid %b changed %0d ps after a clk edge, between edges",
                     bs_ready, se_valid, cg_valid, int'(($realtime - clk_rise_time) * 1000.0)));

  // Output words that no taken START asks for
  always @(posedge clk)
    if (words_barred && !core_held && ((se_valid && se_ready) || (cg_valid && cg_ready)))
      fail($sformatf("an output word came while %s", barred_reason));

  // A reset of two clk edges can fall between fabric edges, so the count
  // restarts at the rise itself.
  always @(posedge rst_n)
    ahb_edges_since_rise = 0;

  always @(posedge ahb_hclk)
    if (rst_n)
      ahb_edges_since_rise <= ahb_edges_since_rise + 1;

  // Interrupt that must not rise
  always @(posedge ahb_hclk)
    if (irq_quiet && irq)
      fail($sformatf("irq rose while %s", phase));

  // First word of each slice
  always @(posedge clk)
    if (!core_held && bs_valid && bs_ready && watch_slice < slice_total && source_index == bs_first[watch_slice]) begin
      first_accept_cycle[watch_slice] <= cycle;
      watch_slice <= watch_slice + 1;
    end

  // Watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: no verdict after %0d cycles, while %s (se words %0d of %0d, cg words %0d of %0d, bitstream words %0d of %0d)",
                     cycle, phase, se_received, se_total, cg_received, cg_total, source_index, bs_total));

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return limit <= 1 ? 0 : int'(random_word() % limit);
  endfunction

  // Random point inside a core clock period, clear of both edges
  function automatic real random_offset_ns();
    int span_ps;
    span_ps = int'(period_ns * 1000.0) - 100;
    return (50.0 + real'(random_below(span_ps))) / 1000.0;
  endfunction

  // A START trial adds its timing to every failure
  task automatic fail(input string message);
    if (trial == "")
      $display("BENCH FAIL: %s", message);
    else
      $display("BENCH FAIL: %s, in the trial of %s", message, trial);
    $finish;
  endtask

  // Register access
  // Transfers start 100 ps after a rising edge of ahb_hclk, as the master's
  // tasks expect, so the sequence first moves there.
  task automatic ahb_align();
    realtime since_edge;
    since_edge = $realtime - ahb_rise_time;
    if (ahb_hclk && since_edge < 0.001)
      #(AHB_HOLD_NS);
    else if (!(ahb_hclk && since_edge > AHB_HOLD_NS - 0.001 && since_edge < AHB_HOLD_NS + 0.001)) begin
      @(posedge ahb_hclk);
      #(AHB_HOLD_NS);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    ahb_align();
    u_ahb.write(address, data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    ahb_align();
    u_ahb.read(address, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic expect_irq(input logic level, input int edges, input string what);
    int edge_number;
    edge_number = 0;
    while (irq != level) begin
      if (edge_number == edges)
        fail($sformatf("%s: irq is still %b after %0d ahb_hclk edges", what, irq, edges));
      @(posedge ahb_hclk);
      edge_number++;
    end
  endtask

  task automatic hold_irq(input logic level, input int edges, input string what);
    repeat (edges) begin
      @(posedge ahb_hclk);
      if (irq != level)
        fail($sformatf("%s: irq changed to %b", what, irq));
    end
  endtask

  // Case files
  function automatic logic [63:0] slice_end_word(input int slice);
    return u_se.expected[se_first[slice] + se_count[slice] - 1];
  endfunction

  task automatic load_case();
    string       prefix;
    int          config_total;
    int unsigned salt;
    logic [63:0] slice_end;
    prefix = {"tests/cases/", case_name};
    bs_total = 0;
    se_total = 0;
    cg_total = 0;
    foreach (config_words[i])
      config_words[i] = ALL;
    $readmemh({prefix, ".cfg.hex"}, config_words);
    slice_total = int'(config_words[0]);
    if (config_words[0] == ALL || slice_total < 1 || slice_total > SLICES_MAX)
      fail($sformatf("case %s: cannot read %s.cfg.hex, or its slice count %h is out of range", case_name, prefix, config_words[0]));
    config_total = 3 + 5 * slice_total;
    for (int i = 0; i < config_total; i++)
      if (config_words[i] === ALL || $isunknown(config_words[i]))
        fail($sformatf("case %s: configuration word %0d is missing", case_name, i));
    pic_size = config_words[1];
    for (int slice = 0; slice < slice_total; slice++) begin
      slice_value[slice] = config_words[2 + 5 * slice];
      bs_first[slice] = bs_total;
      se_first[slice] = se_total;
      cg_first[slice] = cg_total;
      se_count[slice] = int'(config_words[4 + 5 * slice]);
      cg_count[slice] = int'(config_words[5 + 5 * slice]);
      bin_count_expected[slice] = config_words[6 + 5 * slice];
      bs_total += int'(config_words[3 + 5 * slice]);
      se_total += se_count[slice];
      cg_total += cg_count[slice];
    end
    source_end = bs_total;
    ideal_cycles = longint'(config_words[config_total - 1]);
    watchdog_cycles = cycle + (test_name == "stalls" ? 12 : 4) * ideal_cycles + 100_000;
    if (bs_total > BS_WORDS_MAX || se_total > SE_WORDS_MAX || cg_total > CG_WORDS_MAX)
      fail($sformatf("case %s: %0d bitstream, %0d se and %0d cg words exceed the testbench arrays", case_name, bs_total, se_total, cg_total));

    salt = seed * 32'h9E3779B9;
    u_source.load({prefix, ".bs.hex"}, salt ^ 32'h1111);
    u_se.load({prefix, ".se.hex"}, salt ^ 32'h2222);
    u_cg.load({prefix, ".cg.hex"}, salt ^ 32'h3333);
    for (int slice = 0; slice < slice_total; slice++) begin
      slice_end = slice_end_word(slice);
      if (slice_end[63:60] != 4'h5)
        fail($sformatf("case %s: the last se word of slice %0d is %h, not a SLICE_END word", case_name, slice, slice_end));
    end
    $display("test %s, case %s, seed %0d, clk %.3f ns: %0d slices, %0d bitstream, %0d se and %0d cg words, %0d ideal cycles",
             test_name, case_name, seed, period_ns, slice_total, bs_total, se_total, cg_total, ideal_cycles);
  endtask

  // Next case of a run
  // The decoder is idle and its FIFO empty, so the ports start again at
  // word 0 of the new files, without a reset.
  task automatic next_case();
    source_enable = 1'b0;
    @(posedge clk);
    #(random_offset_ns());
    load_case();
    watch_slice = 0;
    source_restart_index = 0;
    source_restart_request++;
    se_limit = 0;
    cg_limit = 0;
    se_rewind_index = 0;
    cg_rewind_index = 0;
    se_rewind_request++;
    cg_rewind_request++;
    repeat (2) @(posedge clk);
    source_enable = 1'b1;
  endtask

  // Reset and setup
  task automatic release_core();
    #(random_offset_ns());
    rst_n = 1'b1;
  endtask

  // STATUS shows a core reset from six ahb_hclk cycles after rst_n falls
  // at the latest, so the reads start no earlier. A reset of a few edges can
  // be over by then.
  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    int reads;
    while ($realtime < core_fall_time + 6.0 * AHB_PERIOD_NS)
      @(posedge ahb_hclk);
    reads = 0;
    do begin
      read_register(ADDR_STATUS, status);
      reads++;
      if (reads > 6)
        fail($sformatf("%s: STATUS still reports the core in reset after 6 reads (%h)", what, status));
    end while (status[1]);
    if (status[0])
      fail($sformatf("%s: STATUS reports busy (%h) with no slice started", what, status));
  endtask

  // Power-on reset
  // rst_n starts high and falls at 100 ps, so that the bench sees a falling
  // edge, and clk runs through the reset.
  task automatic power_on(input logic first_access);
    logic [31:0] value;
    #0.1;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    release_core();
    repeat (4) @(posedge ahb_hclk);
    #(AHB_HOLD_NS);
    ahb_hresetn = 1'b1;
    if (first_access) begin
      write_register(ADDR_PIC_SIZE, 32'h0438_0780);
      read_register(ADDR_PIC_SIZE, value);
      if ((value & PIC_SIZE_MASK) != 32'h0438_0780)
        fail($sformatf("write in the first cycle after ahb_hresetn rose was lost: PIC_SIZE reads %h, expected 04380780", value));
    end else
      repeat (2) @(posedge ahb_hclk);
    wait_core_ready("after power-on reset");
  endtask

  task automatic setup_registers();
    write_register(ADDR_PIC_SIZE, pic_size);
    write_register(ADDR_IRQ_STATUS, IRQ_MASK);
    write_register(ADDR_IRQ_ENABLE, IRQ_MASK);
    expect_register(ADDR_ID, ID_VALUE, ALL, "ID");
    expect_irq(1'b0, 0, "after setup");
  endtask

  // Slices
  task automatic start_slice(input int slice, input logic write_slice);
    logic [31:0] status;
    phase = $sformatf("starting slice %0d", slice);
    if (write_slice)
      write_register(ADDR_SLICE, slice_value[slice]);
    current_slice = slice;
    se_slice_first = se_first[slice];
    cg_slice_first = cg_first[slice];
    se_limit = se_first[slice] + se_count[slice];
    cg_limit = cg_first[slice] + cg_count[slice];
    write_register(ADDR_CTRL, 32'h1);
    start_cycle[slice] = cycle;
    source_enable = 1'b1;
    read_register(ADDR_STATUS, status);
    if (!status[0])
      fail($sformatf("slice %0d: STATUS (%h) is not busy after START", slice, status));
    phase = $sformatf("decoding slice %0d", slice);
  endtask

  task automatic wait_outputs(input int slice);
    phase = $sformatf("waiting for the last output words of slice %0d", slice);
    while (se_received < se_limit || cg_received < cg_limit)
      @(posedge clk);
    end_cycle[slice] = se_last_cycle > cg_last_cycle ? se_last_cycle : cg_last_cycle;
  endtask

  // Status of a finished slice
  // The status field and the CTU count of STATUS must agree with the slice's
  // SLICE_END word, and an error status sets IRQ_STATUS bit 1. BIN_COUNT must
  // equal the model's count. The cycle and stall counters depend on the
  // traffic, so they are held only to each other and to the bin count.
  task automatic check_slice_end(input int slice);
    logic [63:0] slice_end;
    logic [31:0] status;
    logic [31:0] expected_status;
    logic [31:0] bin_count;
    logic [31:0] cycle_count;
    logic [31:0] stall_count;
    logic        error;
    slice_end = slice_end_word(slice);
    error = slice_end[59:58] != 2'd0;
    expect_register(ADDR_IRQ_STATUS, {30'd0, error, 1'b1}, ALL, $sformatf("IRQ_STATUS after slice %0d", slice));
    expected_status = {slice_end[57:42], 12'd0, slice_end[59:58], 2'b00};
    read_register(ADDR_STATUS, status);
    if (status != expected_status)
      fail($sformatf("slice %0d: STATUS reads %h, expected %h from the SLICE_END word %h", slice, status, expected_status, slice_end));
    read_register(ADDR_BIN_COUNT, bin_count);
    read_register(ADDR_CYCLE_COUNT, cycle_count);
    read_register(ADDR_STALL_COUNT, stall_count);
    if (bin_count != bin_count_expected[slice])
      fail($sformatf("slice %0d: BIN_COUNT reads %0d, the model decodes %0d bins", slice, bin_count, bin_count_expected[slice]));
    if (cycle_count == 0 || stall_count > cycle_count || longint'(cycle_count) * edec_pkg::BYPASS_LANES < longint'(bin_count))
      fail($sformatf("slice %0d: counters do not fit together: BIN_COUNT %0d, CYCLE_COUNT %0d, STALL_COUNT %0d", slice, bin_count, cycle_count, stall_count));
  endtask

  task automatic clear_interrupts(input int slice);
    logic [63:0] slice_end;
    slice_end = slice_end_word(slice);
    if (slice_end[59:58] != 2'd0) begin
      write_register(ADDR_IRQ_STATUS, DONE);
      expect_register(ADDR_IRQ_STATUS, ERROR, ALL, $sformatf("IRQ_STATUS after clearing bit 0 of slice %0d", slice));
      hold_irq(1'b1, 2, "with IRQ_STATUS bit 1 still set");
      write_register(ADDR_IRQ_STATUS, ERROR);
    end else
      write_register(ADDR_IRQ_STATUS, DONE);
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, $sformatf("IRQ_STATUS after clearing slice %0d", slice));
    expect_irq(1'b0, 0, $sformatf("after clearing the interrupt of slice %0d", slice));
  endtask

  task automatic finish_slice(input int slice, input logic clear);
    phase = $sformatf("waiting for the done interrupt of slice %0d", slice);
    while (!irq)
      @(posedge ahb_hclk);
    check_slice_end(slice);
    if (clear)
      clear_interrupts(slice);
    wait_outputs(slice);
  endtask

  task automatic run_slices(input int first, input int last);
    for (int slice = first; slice <= last; slice++) begin
      start_slice(slice, 1'b1);
      finish_slice(slice, 1'b1);
    end
  endtask

  // Slice end seen by a read of STATUS in every ahb_hclk cycle
  // Each read's address phase lies in the data phase of the read before. A
  // read in the cycle in which the end is recorded returns the values after
  // it, so busy must fall in the same read in which the end fields appear.
  // irq changes at the same edge as IRQ_STATUS, so it must rise with them.
  task automatic watch_slice_end(input int slice, input logic [31:0] fields_before);
    logic [63:0] slice_end;
    logic [31:0] fields_after;
    logic [31:0] status;
    logic        level;
    logic        ended;
    int          reads;
    int          reads_after;
    slice_end = slice_end_word(slice);
    fields_after = {slice_end[57:42], 12'd0, slice_end[59:58], 2'b00};
    if (fields_after == fields_before)
      fail($sformatf("case %s: slice %0d ends with the STATUS fields %h of the slice before, so their change cannot be seen",
                     case_name, slice, fields_after));
    phase = $sformatf("reading STATUS in every ahb_hclk cycle while slice %0d decodes", slice);
    ahb_align();
    u_ahb.address_phase(1'b0, ADDR_STATUS, 3'd2);
    @(posedge ahb_hclk);
    #(AHB_HOLD_NS);
    ended = 1'b0;
    reads = 0;
    reads_after = 0;
    while (reads_after < 4) begin
      @(posedge ahb_hclk);
      status = ahb_hrdata;
      level = irq;
      #(AHB_HOLD_NS);
      reads++;
      if ((status & LAST_SLICE_FIELDS) == fields_after)
        ended = 1'b1;
      else if (ended)
        fail($sformatf("slice %0d: STATUS reads %h in read %0d, after its end fields %h had appeared", slice, status, reads, fields_after));
      else if ((status & LAST_SLICE_FIELDS) != fields_before)
        fail($sformatf("slice %0d: STATUS reads %h in read %0d, with end fields that are neither %h before the end nor %h after it",
                       slice, status, reads, fields_before, fields_after));
      if (status[0] == ended)
        fail($sformatf("slice %0d: STATUS reads %h in read %0d, with busy %b %s the end fields %h appear",
                       slice, status, reads, status[0], ended ? "in or after the read in which" : "before", fields_after));
      if (level != ended)
        fail($sformatf("slice %0d: irq is %b in read %0d of STATUS (%h), but must rise with the end fields %h",
                       slice, level, reads, status, fields_after));
      if (ended)
        reads_after++;
      if (reads > 20000)
        fail($sformatf("slice %0d: STATUS still reads %h after %0d reads", slice, status, reads));
    end
    u_ahb.bus_idle();
    @(posedge ahb_hclk);
    #(AHB_HOLD_NS);
  endtask

  // Slices that end before their last word
  // When a slice is done while words of its tail are still to come, the
  // source stops until a while after the next START, so that the aligner
  // waits in the tail with the START pending. The case must give at least two
  // such STARTs.
  task automatic run_early_end();
    int   tail_starts;
    int   hold;
    logic stopped;
    setup_registers();
    tail_starts = 0;
    stopped = 1'b0;
    for (int slice = 0; slice < slice_total; slice++) begin
      start_slice(slice, 1'b1);
      if (stopped) begin
        source_enable = 1'b0;
        if (source_index < bs_first[slice])
          tail_starts++;
        hold = 50 + random_below(200);
        $display("slice %0d: START with bitstream words %0d to %0d of the slice before still to come, source stopped for %0d more cycles",
                 slice, source_index, bs_first[slice] - 1, hold);
        repeat (hold) @(posedge clk);
        source_enable = 1'b1;
        stopped = 1'b0;
      end

      phase = $sformatf("waiting for the done interrupt of slice %0d", slice);
      while (!irq)
        @(posedge ahb_hclk);
      if (slice + 1 < slice_total && source_index < bs_first[slice + 1]) begin
        source_enable = 1'b0;
        stopped = 1'b1;
      end
      check_slice_end(slice);
      clear_interrupts(slice);
      wait_outputs(slice);
    end
    if (tail_starts < 2)
      fail($sformatf("case %s: only %0d STARTs came while the tail of the slice before was still to come", case_name, tail_starts));
  endtask

  // Core reset point
  // The reset falls after a random share of the slice's se words, between a
  // quarter and three quarters, so that the slice is still decoding.
  function automatic int reset_point(input int slice);
    int share;
    share = se_count[slice] / 4 + random_below(se_count[slice] / 2 + 1);
    if (share < 1)
      share = 1;
    if (share > se_count[slice] - 2)
      share = se_count[slice] - 2;
    return se_first[slice] + share;
  endfunction

  // Slice for a reset
  // A slice after the first, with at least 16 se words, so that the reset
  // can fall well inside it
  function automatic int reset_slice();
    int candidates [SLICES_MAX];
    int candidate_total;
    candidate_total = 0;
    for (int slice = 1; slice < slice_total; slice++)
      if (se_count[slice] >= 16) begin
        candidates[candidate_total] = slice;
        candidate_total++;
      end
    return candidate_total == 0 ? 0 : candidates[random_below(candidate_total)];
  endfunction

  // Port restart after a core reset
  // The FIFO is empty after a core reset, so the source goes back to the
  // first word of the given slice and offers it throughout the reset, and
  // the sinks expect that slice's words again. The request waits until the
  // ports are held, so that it takes effect at an edge without a transfer.
  task automatic restart_ports(input int slice);
    @(posedge clk);
    wait (core_held);
    source_restart_index = bs_first[slice];
    source_restart_request++;
    se_limit = se_first[slice];
    cg_limit = cg_first[slice];
    se_rewind_index = se_first[slice];
    cg_rewind_index = cg_first[slice];
    se_rewind_request++;
    cg_rewind_request++;
  endtask

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    int          slice;
    int          point;
    logic [31:0] status;
    logic [31:0] bin_count;
    logic [31:0] cycle_count;
    logic [31:0] stall_count;
    setup_registers();
    slice = reset_slice();
    if (se_count[slice] < 3)
      fail($sformatf("case %s: slice %0d has too few se words for a reset in mid-slice", case_name, slice));
    run_slices(0, slice - 1);
    read_register(ADDR_STATUS, status);
    read_register(ADDR_BIN_COUNT, bin_count);
    read_register(ADDR_CYCLE_COUNT, cycle_count);
    read_register(ADDR_STALL_COUNT, stall_count);

    start_slice(slice, 1'b1);
    point = reset_point(slice);
    phase = $sformatf("decoding slice %0d up to se word %0d", slice, point);
    while (se_received < point)
      @(posedge clk);
    if (se_received >= se_limit - 1)
      fail($sformatf("slice %0d ended before the reset point", slice));

    // Outputs held back for a few cycles, so that words are waiting on
    // se_ and cg_ when the reset falls
    #(random_offset_ns());
    sink_hold = 1'b1;
    for (int wait_edges = 0; wait_edges < 400 && !(se_valid && cg_valid); wait_edges++)
      @(posedge clk);
    repeat (random_below(8)) @(posedge clk);
    #(random_offset_ns());
    $display("core reset in slice %0d at cycle %0d: se word %0d of %0d, bitstream word %0d (bs_valid %b, bs_ready %b, se_valid %b, cg_valid %b)",
             slice, cycle, se_received - se_first[slice], se_count[slice], source_index, bs_valid, bs_ready, se_valid, cg_valid);
    rst_n = 1'b0;
    sink_hold = 1'b0;
    irq_quiet = 1'b1;
    phase = "the core is in reset";

    restart_ports(slice);

    // Registers during the reset
    // STATUS must show the core in reset and idle within six fabric cycles
    // of the fall.
    repeat (6) @(posedge ahb_hclk);
    begin
      logic [31:0] value;
      read_register(ADDR_STATUS, value);
      if (value[1:0] != 2'b10)
        fail($sformatf("STATUS (%h) does not report the core in reset and idle six ahb_hclk cycles after rst_n fell", value));
      if ((value & LAST_SLICE_FIELDS) != (status & LAST_SLICE_FIELDS))
        fail($sformatf("STATUS fields of the last slice changed in a core reset: %h, before %h", value, status));
    end
    expect_register(ADDR_PIC_SIZE, pic_size, PIC_SIZE_MASK, "PIC_SIZE in a core reset");
    expect_register(ADDR_SLICE, slice_value[slice], SLICE_MASK, "SLICE in a core reset");
    expect_register(ADDR_IRQ_ENABLE, IRQ_MASK, IRQ_MASK, "IRQ_ENABLE in a core reset");
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, "IRQ_STATUS in a core reset");
    expect_register(ADDR_BIN_COUNT, bin_count, ALL, "BIN_COUNT in a core reset");
    expect_register(ADDR_CYCLE_COUNT, cycle_count, ALL, "CYCLE_COUNT in a core reset");
    expect_register(ADDR_STALL_COUNT, stall_count, ALL, "STALL_COUNT in a core reset");
    write_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_STATUS, CORE_IN_RESET, BUSY | CORE_IN_RESET, "STATUS after a START written in a core reset");

    repeat (random_below(16)) @(posedge clk);
    release_core();
    phase = "the core leaves reset";
    @(posedge ahb_hclk);
    wait_core_ready("after the core reset");
    repeat (40) @(posedge ahb_hclk);
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, "IRQ_STATUS after the core reset");
    expect_register(ADDR_STATUS, status, LAST_SLICE_FIELDS | BUSY | CORE_IN_RESET, "STATUS after the core reset");
    irq_quiet = 1'b0;

    // Same slice again, with the SLICE value kept through the reset
    start_slice(slice, 1'b0);
    finish_slice(slice, 1'b1);
    run_slices(slice + 1, slice_total - 1);
  endtask

  // Fabric reset alone in mid-traffic
  task automatic run_fabric_reset();
    int          slice;
    int          point;
    int          hold;
    logic [31:0] value;
    setup_registers();
    slice = reset_slice();
    if (se_count[slice] < 3)
      fail($sformatf("case %s: slice %0d has too few se words for a reset in mid-slice", case_name, slice));
    for (int earlier = 0; earlier < slice; earlier++) begin
      start_slice(earlier, 1'b1);
      finish_slice(earlier, earlier != slice - 1);
    end

    // The done interrupt of the slice before stays pending, so that the
    // reset has an interrupt to clear.
    if (slice > 0 && !irq)
      fail("irq is low with the done interrupt of the previous slice pending");
    start_slice(slice, 1'b1);
    point = reset_point(slice);
    phase = $sformatf("decoding slice %0d up to se word %0d", slice, point);
    ahb_align();
    while (se_received < point) begin
      @(posedge ahb_hclk);
      #(AHB_HOLD_NS);
    end
    if (se_received >= se_limit - 1)
      fail($sformatf("slice %0d ended before the reset point", slice));
    $display("fabric reset in slice %0d at cycle %0d: se word %0d of %0d, bitstream word %0d",
             slice, cycle, se_received - se_first[slice], se_count[slice], source_index);
    ahb_hresetn = 1'b0;
    phase = "the fabric is in reset";
    @(posedge ahb_hclk);
    hold = 2 + random_below(6);
    hold_irq(1'b0, hold, "in a fabric reset");

    // First access after the reset
    #(AHB_HOLD_NS);
    ahb_hresetn = 1'b1;
    write_register(ADDR_PIC_SIZE, 32'h0210_03C0);
    irq_quiet = 1'b1;
    phase = $sformatf("the core finishes slice %0d after a fabric reset", slice);
    expect_register(ADDR_PIC_SIZE, 32'h0210_03C0, PIC_SIZE_MASK, "write in the first cycle after ahb_hresetn rose");
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, "IRQ_STATUS after a fabric reset");
    expect_register(ADDR_SLICE, 32'h0, ALL, "SLICE after a fabric reset");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, ALL, "IRQ_ENABLE after a fabric reset");
    read_register(ADDR_STATUS, value);
    if (se_received < se_limit - 1 && value != BUSY)
      fail($sformatf("STATUS reads %h after a fabric reset with slice %0d still decoding, expected 00000001", value, slice));

    // The core finishes, records nothing, and starts nothing new
    wait_outputs(slice);
    phase = "no slice may start after a fabric reset";
    repeat (300) @(posedge clk);
    expect_register(ADDR_STATUS, 32'h0, ALL, "STATUS after the slice that a fabric reset interrupted");
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, "IRQ_STATUS after the slice that a fabric reset interrupted");
    expect_register(ADDR_BIN_COUNT, 32'h0, ALL, "BIN_COUNT after the slice that a fabric reset interrupted");
    expect_register(ADDR_CYCLE_COUNT, 32'h0, ALL, "CYCLE_COUNT after the slice that a fabric reset interrupted");
    expect_register(ADDR_STALL_COUNT, 32'h0, ALL, "STALL_COUNT after the slice that a fabric reset interrupted");
    irq_quiet = 1'b0;
    setup_registers();

    // The next slice ends as after any START, though the reset left the
    // core busy for a while
    if (slice + 1 >= slice_total)
      fail($sformatf("case %s: no slice follows slice %0d, in which the fabric reset came", case_name, slice));
    start_slice(slice + 1, 1'b1);
    watch_slice_end(slice + 1, 32'h0);
    check_slice_end(slice + 1);
    clear_interrupts(slice + 1);
    wait_outputs(slice + 1);
    run_slices(slice + 2, slice_total - 1);
  endtask

  // Checks after a reset of one side
  // No slice may start, no status may arrive and irq must stay low. A slice
  // that started would take the next slice's words from the FIFO, which the
  // decoding of that slice afterwards would show as a mismatch.
  task automatic expect_quiet(input logic [31:0] status, input logic [31:0] mask, input string what);
    phase = $sformatf("no slice may start and no status may arrive after %s", what);
    repeat (600) @(posedge clk);
    expect_register(ADDR_STATUS, status, mask, $sformatf("STATUS after %s", what));
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, $sformatf("IRQ_STATUS after %s", what));
    if (irq)
      fail($sformatf("irq is high after %s", what));
  endtask

  // Core reset at a transfer
  // The reset comes early in the slice, while the source still has words to
  // offer. Words wait on the output ports until the source is one cycle
  // from its next offer. The sinks then raise ready, so that the bitstream
  // port and at least one output port transfer at the same edge, and rst_n
  // falls 300 ps before it. The decoder stops when either output buffer is
  // full, so the other port may have no word by then. bs_ready must stay
  // high at the next two edges.
  task automatic core_reset_at_transfer(input int slice, input int low_edges, input logic rise_late);
    int wait_edges;
    phase = $sformatf("decoding slice %0d", slice);
    repeat (random_below(150)) @(posedge clk);
    phase = $sformatf("decoding slice %0d up to a transfer on the bitstream port and an output port", slice);
    sink_hold = 1'b1;
    wait_edges = 0;
    while (!((se_valid || cg_valid) && u_source.gap == 1 && !bs_valid)) begin
      if (wait_edges == 4000)
        fail($sformatf("slice %0d: no cycle with a word waiting on se_ or cg_ before an offer on bs_", slice));
      @(posedge clk);
      #0.05;
      wait_edges++;
    end
    sink_hold = 1'b0;
    @(posedge clk);
    #(period_ns - 0.3);
    if (bs_total >= FIFO_WORDS)
      fail($sformatf("case %s: %0d bitstream words can fill the FIFO, so bs_ready after the reset cannot be judged", case_name, bs_total));
    if (!(bs_valid && bs_ready && ((se_valid && se_ready) || (cg_valid && cg_ready))))
      fail($sformatf("slice %0d: the ports are not set for a transfer (bs_ %b%b, se_ %b%b, cg_ %b%b)",
                     slice, bs_valid, bs_ready, se_valid, se_ready, cg_valid, cg_ready));
    $display("core reset 300 ps before a transfer in slice %0d at cycle %0d (bs_ %b%b, se_ %b%b, cg_ %b%b): se word %0d of %0d, bitstream word %0d, low for %0d edges",
             slice, cycle, bs_valid, bs_ready, se_valid, se_ready, cg_valid, cg_ready,
             se_received - se_first[slice], se_count[slice], source_index, low_edges);
    rst_n = 1'b0;
    irq_quiet = 1'b1;
    phase = "the core is in reset";
    restart_ports(slice);
    repeat (low_edges) @(posedge clk);
    if (rise_late) begin
      #(period_ns - 0.3);
      rst_n = 1'b1;
    end else
      release_core();
    phase = "the core leaves reset";
    @(posedge ahb_hclk);
    wait_core_ready($sformatf("after the core reset in slice %0d", slice));
  endtask

  // Core reset between fabric edges
  // rst_n is low over exactly two clk edges. It falls where the two cycles
  // of reset that follow in the core logic begin less than 120 ps after an
  // ahb_hclk edge and end before the next, so that a fabric synchronizer of
  // that reset alone would not see it.
  task automatic core_reset_between_fabric_edges(input int slice);
    real phase_ns;
    int  wait_edges;
    phase = $sformatf("decoding slice %0d", slice);
    repeat (random_below(150)) @(posedge clk);
    wait_edges = 0;
    do begin
      if (wait_edges == 2000)
        fail("no clk edge found with the phase for a core reset between fabric edges");
      @(posedge clk);
      wait_edges++;
      phase_ns = $realtime + 3.0 * period_ns - ahb_rise_time;
      phase_ns = phase_ns - AHB_PERIOD_NS * $floor(phase_ns / AHB_PERIOD_NS);
    end while (!(phase_ns > 0.02 && phase_ns < 0.12));
    #(random_offset_ns());
    $display("core reset of two edges in slice %0d at cycle %0d, starting %0d ps after an ahb_hclk edge in the core logic: se word %0d of %0d",
             slice, cycle, int'(phase_ns * 1000.0), se_received - se_first[slice], se_count[slice]);
    rst_n = 1'b0;
    irq_quiet = 1'b1;
    phase = "the core is in reset";
    repeat (2) @(posedge clk);
    release_core();
    restart_ports(slice);
    phase = "the core leaves reset";
    @(posedge ahb_hclk);
    wait_core_ready($sformatf("after the core reset in slice %0d", slice));
  endtask

  // Fabric reset between slices, with a write in the first cycle after it
  task automatic fabric_reset_idle(input int low_edges);
    logic [31:0] value;
    ahb_align();
    $display("fabric reset at cycle %0d, low for %0d ahb_hclk edges", cycle, low_edges);
    ahb_hresetn = 1'b0;
    irq_quiet = 1'b1;
    phase = "the fabric is in reset";
    repeat (low_edges) @(posedge ahb_hclk);
    #(AHB_HOLD_NS);
    ahb_hresetn = 1'b1;
    write_register(ADDR_PIC_SIZE, pic_size);
    read_register(ADDR_PIC_SIZE, value);
    if ((value & PIC_SIZE_MASK) != (pic_size & PIC_SIZE_MASK))
      fail($sformatf("write in the first cycle after a fabric reset of %0d edges was lost: PIC_SIZE reads %h", low_edges, value));
  endtask

  // Core resets against transfers
  // The first reset is as short as allowed. The second lasts a random number
  // of edges and ends 300 ps before an edge.
  task automatic run_reset_timing();
    int slice;
    setup_registers();
    slice = reset_slice();
    run_slices(0, slice - 1);
    start_slice(slice, 1'b1);
    for (int attempt = 0; attempt < 2; attempt++) begin
      core_reset_at_transfer(slice, attempt == 0 ? 2 : 2 + random_below(12), attempt == 1);
      expect_quiet(32'h0, BUSY | CORE_IN_RESET, $sformatf("core reset %0d in slice %0d", attempt, slice));
      irq_quiet = 1'b0;
      start_slice(slice, 1'b0);
    end
    finish_slice(slice, 1'b1);
    run_slices(slice + 1, slice_total - 1);
  endtask

  // Resets with a toggle at 1
  // Each reset comes after an odd number of changes of a crossing's toggle,
  // counted from that toggle's own reset. A crossing that cleared its
  // last-seen value, or that saw its toggle cleared, would then raise a
  // start or done event that nobody sent.
  task automatic run_toggle_reset();
    setup_registers();

    // Core reset in mid-slice after exactly one START
    start_slice(0, 1'b1);
    core_reset_at_transfer(0, 2 + random_below(6), 1'b0);
    expect_quiet(32'h0, ALL, "a core reset with the start toggle at 1");
    irq_quiet = 1'b0;
    start_slice(0, 1'b0);
    finish_slice(0, 1'b1);

    // Fabric reset after exactly one done event since the core reset
    fabric_reset_idle(2 + random_below(6));
    expect_quiet(32'h0, ALL, "a fabric reset with the done toggle at 1");
    irq_quiet = 1'b0;
    setup_registers();

    // Core reset of two edges, the fewest allowed, in mid-slice with the
    // done toggle at 1, so that a missed reset would record a done status
    start_slice(1, 1'b1);
    core_reset_between_fabric_edges(1);
    expect_quiet(32'h0, ALL, "a core reset of two edges with the done toggle at 1");
    irq_quiet = 1'b0;
    start_slice(1, 1'b0);
    finish_slice(1, 1'b1);

    // Fabric reset of one edge with the start toggle at 1
    run_slices(2, 2);
    fabric_reset_idle(1);
    expect_quiet(32'h0, ALL, "a fabric reset of one edge with the start toggle at 1");
    irq_quiet = 1'b0;
    setup_registers();
    run_slices(3, slice_total - 1);
  endtask

  // Source and sinks for a run of slices
  // The source is idle here, with every word before taken, so the restart
  // breaks no offer.
  task automatic expect_slice(input int slice);
    current_slice = slice;
    se_slice_first = se_first[slice];
    cg_slice_first = cg_first[slice];
    se_limit = se_first[slice] + se_count[slice];
    cg_limit = cg_first[slice] + cg_count[slice];
  endtask

  task automatic rewind_sinks(input int slice);
    se_rewind_index = se_first[slice];
    cg_rewind_index = cg_first[slice];
    se_rewind_request++;
    cg_rewind_request++;
  endtask

  task automatic offer_slices(input int first, input int last);
    source_end = last + 1 < slice_total ? bs_first[last + 1] : bs_total;
    source_restart_index = bs_first[first];
    source_restart_request++;
    source_enable = 1'b1;
    rewind_sinks(first);
    expect_slice(first);
    phase = $sformatf("waiting for slices %0d to %0d in the FIFO", first, last);
    do begin
      @(posedge clk);
      #0.05;
    end while (source_index < source_end);
  endtask

  // Fabric edge with a clk edge at a given time after it
  // The fabric clock slips 148 ps against clk in every cycle, so one of any
  // eight edges in a row comes within 75 ps of the phase asked for. The
  // task returns 100 ps after the edge that lies the given number of edges
  // before the one found.
  task automatic find_clk_phase(input real phase_ns, input int ahead, output realtime fabric_edge, output realtime clk_edge);
    realtime candidate;
    realtime next_clk;
    real     offset;
    int      steps;
    for (int edges = 0; edges < 64; edges++) begin
      @(posedge ahb_hclk);
      candidate = ahb_rise_time + ahead * AHB_PERIOD_NS;
      next_clk = clk_rise_time;
      while (next_clk <= candidate)
        next_clk += period_ns;
      offset = next_clk - candidate;
      steps = offset < phase_ns ? int'($floor((phase_ns - offset) / period_ns + 0.5)) : 0;
      offset += steps * period_ns;
      if (offset > phase_ns - 0.075 && offset < phase_ns + 0.075) begin
        fabric_edge = candidate;
        clk_edge = candidate + offset;
        #(AHB_HOLD_NS);
        return;
      end
    end
    fail($sformatf("no ahb_hclk edge found with a clk edge %0d ps after it", int'(phase_ns * 1000.0)));
  endtask

  // START of a slice that waits in the FIFO
  task automatic start_trial_slice(input int slice);
    logic [31:0] status;
    expect_slice(slice);
    write_register(ADDR_CTRL, 32'h1);
    words_barred = 1'b0;
    start_cycle[slice] = cycle;
    read_register(ADDR_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS reads %h, not busy, after the START of slice %0d", status, slice));
  endtask

  // Busy until the slice's last word
  // A slice is expected to take at most a few thousand cycles here.
  task automatic poll_until_idle(input int slice);
    logic [31:0] status;
    longint      started;
    started = cycle;
    phase = $sformatf("polling STATUS while slice %0d decodes, in the trial of %s", slice, trial);
    do begin
      read_register(ADDR_STATUS, status);
      if (!status[0] && (se_received < se_limit || cg_received < cg_limit))
        fail($sformatf("STATUS reads %h, not busy, while slice %0d has sent %0d of its %0d se words and %0d of its %0d cg words",
                       status, slice, se_received - se_first[slice], se_count[slice],
                       cg_received - cg_first[slice], cg_count[slice]));
      if (status[0] && cycle - started > 5000)
        fail($sformatf("STATUS still reads busy (%h) %0d cycles on, with %0d of the %0d se words of slice %0d sent",
                       status, cycle - started, se_received - se_first[slice], se_count[slice], slice));
    end while (status[0]);
    wait_outputs(slice);
  endtask

  // End of a slice that a taken START asked for
  // The status and counters must be the slice's own. Where the slice's
  // words were all in the FIFO at the START, the cycle and stall counts
  // must also be those of the same slice decoded with no reset near it.
  task automatic finish_trial_slice(input int slice, input logic reference, input logic compare);
    logic [31:0] cycle_count;
    logic [31:0] stall_count;
    poll_until_idle(slice);
    check_slice_end(slice);
    read_register(ADDR_CYCLE_COUNT, cycle_count);
    read_register(ADDR_STALL_COUNT, stall_count);
    if (reference) begin
      reference_cycles[slice] = cycle_count;
      reference_stalls[slice] = stall_count;
    end else if (compare && (cycle_count != reference_cycles[slice] || stall_count != reference_stalls[slice]))
      fail($sformatf("slice %0d records CYCLE_COUNT %0d and STALL_COUNT %0d, against %0d and %0d with no reset",
                     slice, cycle_count, stall_count, reference_cycles[slice], reference_stalls[slice]));
    clear_interrupts(slice);
    words_barred = 1'b1;
    barred_reason = $sformatf("slice %0d had ended and no START had been written since", slice);
  endtask

  // Core reset around a START
  // The START ends in one of the first eight ahb_hclk cycles after rst_n
  // falls. From six cycles after the fall STATUS reads busy 0 while bit 1
  // reads 1, and once busy has read 0 no word may come and busy may not
  // rise until firmware writes START again. Firmware waits for bit 1 to
  // fall. If busy then reads 1, the START came after the core was out of
  // reset and was taken. Otherwise firmware writes START again, at once or
  // after watching STATUS stay idle for 120 cycles, long enough for a
  // dropped slice to have been decoded. The source offers the slice again
  // after the reset.
  task automatic core_reset_around_start(input int slice, input int low_edges, input int start_edge, input real phase_ns,
                                         input logic settle, output logic taken);
    realtime     fabric_edge;
    realtime     clk_edge;
    realtime     read_time;
    int          edges_high;
    logic [31:0] status;
    string       again;
    again = settle ? "after 120 idle cycles" : "at once";
    find_clk_phase(phase_ns, 1, fabric_edge, clk_edge);
    trial = $sformatf("slice %0d, rst_n low over %0d clk edges from %.3f ns, the first %0d ps after an ahb_hclk edge, START ending at fabric edge %0d after the fall and written again %s",
                      slice, low_edges, clk_edge - 0.04, int'((clk_edge - fabric_edge) * 1000.0), start_edge, again);
    phase = trial;
    irq_quiet = 1'b1;

    fork
      begin
        #(clk_edge - 0.04 - $realtime);
        rst_n = 1'b0;
        repeat (low_edges) @(posedge clk);
        release_core();
      end
      begin
        if (start_edge > 1) begin
          repeat (start_edge - 1) @(posedge ahb_hclk);
          #(AHB_HOLD_NS);
        end
        u_ahb.write(ADDR_CTRL, 32'h1);
        words_barred = 1'b0;
      end
      begin
        wait (!rst_n);
        @(posedge clk);
        wait (core_held);
        source_restart_index = bs_first[slice];
        source_restart_request++;
        rewind_sinks(slice);
      end
    join

    // Firmware waits for STATUS bit 1 to fall
    do begin
      ahb_align();
      read_time = $realtime;
      edges_high = rst_n ? ahb_edges_since_rise : 0;
      read_register(ADDR_STATUS, status);
      if (read_time >= core_fall_time + 6.0 * AHB_PERIOD_NS && status[1:0] == 2'b11)
        fail($sformatf("STATUS reads %h, busy with the core in reset, %0d ahb_hclk cycles after rst_n fell",
                       status, int'($floor((read_time - core_fall_time) / AHB_PERIOD_NS))));
      if (edges_high >= 9 && status[1])
        fail($sformatf("STATUS bit 1 still reads 1 (%h) %0d ahb_hclk cycles after rst_n rose", status, edges_high));
      if (status[0] && words_barred)
        fail($sformatf("STATUS reads %h, busy, though %s", status, barred_reason));
      if (!status[0]) begin
        words_barred = 1'b1;
        barred_reason = $sformatf("STATUS had read %h, not busy, at %.3f ns and no START had been written since", status, read_time);
      end
    end while (read_time < core_fall_time + 6.0 * AHB_PERIOD_NS || status[1]);
    taken = status[0];

    if (!taken && settle)
      for (int reads = 0; reads < 60; reads++) begin
        read_register(ADDR_STATUS, status);
        if (status[1:0] != 2'b00)
          fail($sformatf("STATUS reads %h, though %s", status, barred_reason));
      end
    irq_quiet = 1'b0;
  endtask

  // Every slice is first decoded with no reset, for its counts, and then
  // once in each trial, in turn. The first clk edge after the fall steps
  // across a whole fabric cycle in 143 ps steps, so that every crossing
  // meets its capture edge both just before and just after its launch, as a
  // synchronizer resolving early or late would.
  task automatic run_core_reset_start();
    localparam int TRIALS = 2 * 2 * 8 * 16;
    int   slice;
    logic reference;
    logic taken;
    int   taken_total;
    if (TRIALS % slice_total != 0)
      fail($sformatf("case %s: %0d slices do not share %0d trials evenly", case_name, slice_total, TRIALS));
    setup_registers();
    taken_total = 0;
    for (int step = -slice_total; step < TRIALS; step++) begin
      reference = step < 0;
      slice = (step + slice_total) % slice_total;
      trial = $sformatf("slice %0d", slice);
      if (reference)
        trial = {trial, " with no reset"};
      offer_slices(slice, slice);
      write_register(ADDR_SLICE, slice_value[slice]);
      watchdog_cycles = cycle + 20_000;
      taken = 1'b0;

      // Phase fastest, then the START edge, the reset length and the wait
      if (!reference)
        core_reset_around_start(slice, 2 + step / 128 % 2, 1 + step / 16 % 8, 0.2 + 0.143 * (step % 16), step >= TRIALS / 2,
                                taken);
      if (!taken)
        start_trial_slice(slice);
      finish_trial_slice(slice, reference, !taken);
      taken_total += int'(taken);
    end
    $display("%0d trials: the START was taken after the reset in %0d, and written again in %0d", TRIALS, taken_total, TRIALS - taken_total);
    trial = "";
  endtask

  // Fabric reset just after a START
  // The slices come in pairs, the first started before the reset and the
  // second as soon as busy reads 0 after it. The core either takes the first
  // slice and sends all of it with busy reading 1 and records nothing, or
  // never starts it, so that busy reads 0 and firmware writes its START
  // again. STATUS is read from the first ahb_hclk cycle after the reset.
  task automatic fabric_reset_after_start(input int first, input int delay, input int low_edges, input real phase_ns,
                                          output logic taken);
    realtime     fabric_edge;
    realtime     clk_edge;
    logic [31:0] status;
    logic [11:0] cleared [5];
    find_clk_phase(phase_ns, 2, fabric_edge, clk_edge);
    trial = $sformatf("slices %0d and %0d, START ending at the ahb_hclk edge at %.3f ns with a clk edge %0d ps after it, ahb_hresetn low at edges %0d to %0d after it",
                      first, first + 1, fabric_edge, int'((clk_edge - fabric_edge) * 1000.0), delay, delay + low_edges - 1);
    phase = trial;
    irq_quiet = 1'b1;
    words_barred = 1'b0;

    fork
      u_ahb.write(ADDR_CTRL, 32'h1);
      begin
        repeat (delay + 1) @(posedge ahb_hclk);
        #(AHB_HOLD_NS);
        ahb_hresetn = 1'b0;
        repeat (low_edges) @(posedge ahb_hclk);
        #(AHB_HOLD_NS);
        ahb_hresetn = 1'b1;
      end
    join

    // First access after the reset
    read_register(ADDR_STATUS, status);
    if ((status & ~BUSY) != 32'h0)
      fail($sformatf("STATUS reads %h in the first cycle after ahb_hresetn rose, expected 00000000 or 00000001", status));
    taken = status[0];
    words_barred = !taken;
    barred_reason = "STATUS had read busy 0 after the fabric reset and no START had been written since";

    // The slice that the reset left running ends unrecorded
    if (taken) begin
      poll_until_idle(first);
      words_barred = 1'b1;
      barred_reason = $sformatf("slice %0d had ended after the fabric reset and no START had been written since", first);
      cleared = '{ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_BIN_COUNT, ADDR_CYCLE_COUNT, ADDR_STALL_COUNT};
      foreach (cleared[i])
        expect_register(cleared[i], 32'h0, ALL, "after the slice that the fabric reset left running");
    end
    irq_quiet = 1'b0;
  endtask

  // Every pair is first decoded with no reset, for its counts, and then
  // once in each trial, in turn. The clk edge after the START steps across
  // a core cycle in 140 ps steps.
  task automatic run_fabric_reset_start();
    localparam int TRIALS = 6 * 4 * 8;
    int   pairs;
    int   first;
    logic reference;
    logic taken;
    int   resume;
    int   taken_total;
    pairs = slice_total / 2;
    if (slice_total % 2 != 0 || TRIALS % pairs != 0)
      fail($sformatf("case %s: %0d slices do not make pairs that share %0d trials evenly", case_name, slice_total, TRIALS));
    setup_registers();
    taken_total = 0;
    for (int step = -pairs; step < TRIALS; step++) begin
      reference = step < 0;
      first = 2 * ((step + pairs) % pairs);
      trial = $sformatf("slices %0d and %0d", first, first + 1);
      if (reference)
        trial = {trial, " with no reset"};
      offer_slices(first, first + 1);
      watchdog_cycles = cycle + 20_000;
      resume = first;

      // Phase fastest, then the reset length and its delay
      if (!reference) begin
        write_register(ADDR_PIC_SIZE, pic_size);
        write_register(ADDR_SLICE, slice_value[first]);
        fabric_reset_after_start(first, step / 32, 1 + step / 8 % 4, 0.1 + 0.14 * (step % 8), taken);
        resume = taken ? first + 1 : first;
        taken_total += int'(taken);
      end

      // START again, or the next slice, as soon as busy reads 0
      for (int slice = resume; slice <= first + 1; slice++) begin
        write_register(ADDR_PIC_SIZE, pic_size);
        write_register(ADDR_SLICE, slice_value[slice]);
        start_trial_slice(slice);
        finish_trial_slice(slice, reference, 1'b1);
      end
    end
    $display("%0d trials: the core finished the slice unrecorded in %0d, and its START was written again in %0d", TRIALS, taken_total, TRIALS - taken_total);
    trial = "";
  endtask

  // Throughput of each case against its ideal count
  // The words of each slice wait in the FIFO at its START, and the outputs
  // are always ready. The documents give no figure for the engine's stall
  // count, so the run gives its bound with +stall_limit.
  task automatic run_throughput();
    longint      measured;
    longint      stalls;
    int          stall_limit;
    logic [31:0] stall_count;
    if (!$value$plusargs("stall_limit=%d", stall_limit))
      stall_limit = -1;
    setup_registers();
    stalls = 0;
    for (int slice = 0; slice < slice_total; slice++) begin
      phase = $sformatf("waiting for the words of slice %0d in the FIFO", slice);
      while (source_index < (slice + 1 < slice_total ? bs_first[slice + 1] : bs_total))
        @(posedge clk);
      start_slice(slice, 1'b1);
      finish_slice(slice, 1'b1);
      read_register(ADDR_STALL_COUNT, stall_count);
      stalls += stall_count;
    end
    measured = measured_cycles();
    $display("case %s: %0d cycles against an ideal count of %0d, STALL_COUNT %0d", case_name, measured, ideal_cycles, stalls);
    if (measured > ideal_cycles)
      fail($sformatf("case %s takes %0d cycles from START to its last output word, over its ideal count of %0d",
                     case_name, measured, ideal_cycles));
    if (stall_limit >= 0 && stalls > stall_limit)
      fail($sformatf("case %s: STALL_COUNT reads %0d, over the bound of %0d", case_name, stalls, stall_limit));
  endtask

  // Register rules
  task automatic check_read_back(input logic [11:0] address, input logic [31:0] mask, input string name);
    logic [31:0] patterns [4];
    patterns = '{mask, 32'h0, 32'h5555_5555 & mask, 32'hAAAA_AAAA & mask};
    foreach (patterns[i]) begin
      write_register(address, patterns[i]);
      expect_register(address, patterns[i], mask, $sformatf("%s read back", name));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] next_slice;
    int          middle;

    // Reset values
    expect_register(ADDR_ID, ID_VALUE, ALL, "ID");
    expect_register(ADDR_CTRL, 32'h0, ALL, "CTRL reset value");
    expect_register(ADDR_SLICE, 32'h0, ALL, "SLICE reset value");
    expect_register(ADDR_STATUS, 32'h0, ALL, "STATUS reset value");
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, "IRQ_STATUS reset value");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, ALL, "IRQ_ENABLE reset value");
    expect_register(ADDR_BIN_COUNT, 32'h0, ALL, "BIN_COUNT reset value");
    expect_register(ADDR_CYCLE_COUNT, 32'h0, ALL, "CYCLE_COUNT reset value");
    expect_register(ADDR_STALL_COUNT, 32'h0, ALL, "STALL_COUNT reset value");
    expect_irq(1'b0, 0, "after reset");

    // Read and write
    check_read_back(ADDR_PIC_SIZE, PIC_SIZE_MASK, "PIC_SIZE");
    check_read_back(ADDR_SLICE, SLICE_MASK, "SLICE");
    check_read_back(ADDR_IRQ_ENABLE, IRQ_MASK, "IRQ_ENABLE");
    write_register(ADDR_IRQ_ENABLE, 32'h0);

    // Sizes and low address bits
    u_ahb.transfer(1'b1, ADDR_PIC_SIZE | 12'h3, 3'd0, 32'h0ABC_0DEF, unused);
    expect_register(ADDR_PIC_SIZE, 32'h0ABC_0DEF, PIC_SIZE_MASK, "byte write taken as a word");
    u_ahb.transfer(1'b0, ADDR_PIC_SIZE | 12'h2, 3'd1, 32'h0, value);
    if ((value & PIC_SIZE_MASK) != 32'h0ABC_0DEF)
      fail($sformatf("halfword read of PIC_SIZE at offset 2 returns %h, expected 0abc0def", value));
    u_ahb.transfer(1'b1, ADDR_SLICE | 12'h1, 3'd1, 32'h0001_3A25, unused);
    expect_register(ADDR_SLICE, 32'h0001_3A25, SLICE_MASK, "halfword write taken as a word");
    u_ahb.transfer(1'b0, ADDR_ID | 12'h1, 3'd0, 32'h0, value);
    if (value != ID_VALUE)
      fail($sformatf("byte read of ID returns %h", value));

    // Unmapped addresses
    begin
      logic [11:0] unmapped [5];
      unmapped = '{12'h028, 12'h02C, 12'h040, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        write_register(unmapped[i], ALL);
        expect_register(unmapped[i], 32'h0, ALL, "unmapped address");
      end
    end
    expect_register(ADDR_PIC_SIZE, 32'h0ABC_0DEF, PIC_SIZE_MASK, "PIC_SIZE after writes to unmapped addresses");
    expect_register(ADDR_SLICE, 32'h0001_3A25, SLICE_MASK, "SLICE after writes to unmapped addresses");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, ALL, "IRQ_ENABLE after writes to unmapped addresses");

    // Read-only registers
    write_register(ADDR_ID, ALL);
    write_register(ADDR_STATUS, ALL);
    write_register(ADDR_BIN_COUNT, ALL);
    write_register(ADDR_CYCLE_COUNT, ALL);
    write_register(ADDR_STALL_COUNT, ALL);
    write_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, ALL, "ID after a write");
    expect_register(ADDR_STATUS, 32'h0, ALL, "STATUS after a write");
    expect_register(ADDR_BIN_COUNT, 32'h0, ALL, "BIN_COUNT after a write");
    expect_register(ADDR_CYCLE_COUNT, 32'h0, ALL, "CYCLE_COUNT after a write");
    expect_register(ADDR_STALL_COUNT, 32'h0, ALL, "STALL_COUNT after a write");
    expect_register(ADDR_CTRL, 32'h0, ALL, "CTRL after a write of 0");

    // Transfers that the slave must not take
    u_ahb.write_not_selected(ADDR_PIC_SIZE, 32'h0111_0111);
    u_ahb.write_without_transfer(2'b00, ADDR_PIC_SIZE, 32'h0222_0222);
    u_ahb.write_without_transfer(2'b01, ADDR_PIC_SIZE, 32'h0444_0444);
    expect_register(ADDR_PIC_SIZE, 32'h0ABC_0DEF, PIC_SIZE_MASK, "PIC_SIZE after unselected, IDLE and BUSY writes");

    // Address phase held by another slave's wait states
    u_ahb.write_after_wait(ADDR_PIC_SIZE, 32'h0333_0333, 3);
    expect_register(ADDR_PIC_SIZE, 32'h0333_0333, PIC_SIZE_MASK, "write whose address phase waited on hready");

    // Read straight after a write
    u_ahb.write_read(ADDR_SLICE, 32'h0000_0102, value);
    if ((value & SLICE_MASK) != 32'h0000_0102)
      fail($sformatf("read in the cycle after a write to SLICE returns %h, expected 00000102", value));

    // IRQ_STATUS with no event
    write_register(ADDR_IRQ_STATUS, ALL);
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, "IRQ_STATUS written with ones before any slice");

    // START while busy
    // A second START goes straight after the first, and another comes in
    // the middle of the next slice. Each is checked on its own, since two
    // ignored STARTs could cancel in a toggle crossing.
    write_register(ADDR_PIC_SIZE, pic_size);
    write_register(ADDR_SLICE, slice_value[0]);
    current_slice = 0;
    se_slice_first = 0;
    cg_slice_first = 0;
    se_limit = se_count[0];
    cg_limit = cg_count[0];
    irq_quiet = 1'b1;
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_STATUS, BUSY, BUSY, "STATUS after START");
    expect_register(ADDR_CTRL, 32'h0, ALL, "CTRL after START");
    phase = "decoding slice 0 with IRQ_ENABLE at 0";
    middle = se_count[0] / 2;
    while (se_received < middle)
      @(posedge ahb_hclk);

    // Configuration written in mid-slice
    // The slice goes on with the values captured at its START, while the
    // registers read back the new ones.
    next_slice = slice_total > 1 ? slice_value[1] : ~slice_value[0] & SLICE_MASK;
    write_register(ADDR_SLICE, next_slice);
    write_register(ADDR_PIC_SIZE, 32'h0010_0010);
    expect_register(ADDR_PIC_SIZE, 32'h0010_0010, ALL, "PIC_SIZE written in mid-slice");
    expect_register(ADDR_SLICE, next_slice, ALL, "SLICE written in mid-slice");
    if (slice_total == 1)
      write_register(ADDR_CTRL, 32'h1);
    read_register(ADDR_STATUS, value);
    if (!value[0])
      fail("slice 0 ended before the configuration was written in mid-slice");

    // Done with the interrupt disabled
    do
      read_register(ADDR_IRQ_STATUS, value);
    while (!value[0]);
    check_slice_end(0);
    wait_outputs(0);
    phase = "no slice may start from a START written while busy";
    repeat (300) @(posedge clk);
    expect_register(ADDR_STATUS, 32'h0, BUSY, "STATUS after a START written while busy");
    irq_quiet = 1'b0;

    // Interrupt level
    write_register(ADDR_PIC_SIZE, pic_size);
    write_register(ADDR_IRQ_ENABLE, ERROR);
    hold_irq(1'b0, 8, "with only the error interrupt enabled");
    write_register(ADDR_IRQ_ENABLE, DONE);
    expect_irq(1'b1, 0, "after enabling the done interrupt");
    hold_irq(1'b1, 20, "with the done interrupt pending and enabled");
    write_register(ADDR_IRQ_STATUS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, DONE, ALL, "IRQ_STATUS after writing 0");
    write_register(ADDR_IRQ_STATUS, ERROR);
    expect_register(ADDR_IRQ_STATUS, DONE, ALL, "IRQ_STATUS after writing 1 to bit 1");
    hold_irq(1'b1, 2, "with the done interrupt pending and enabled");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, 0, "after disabling the done interrupt");
    write_register(ADDR_IRQ_ENABLE, IRQ_MASK);
    expect_irq(1'b1, 0, "after enabling the interrupts again");
    write_register(ADDR_IRQ_STATUS, DONE);
    expect_irq(1'b0, 0, "after clearing the done interrupt");
    expect_register(ADDR_IRQ_STATUS, 32'h0, ALL, "IRQ_STATUS after clearing");

    // The SLICE value written while busy belongs to the next START
    if (slice_total > 1) begin
      start_slice(1, 1'b0);
      middle = se_first[1] + se_count[1] / 2;
      while (se_received < middle)
        @(posedge ahb_hclk);
      write_register(ADDR_CTRL, 32'h1);
      read_register(ADDR_STATUS, value);
      if (!value[0])
        fail("slice 1 ended before the START written in mid-slice");
      finish_slice(1, 1'b1);
      phase = "no slice may start from a START written while busy";
      repeat (300) @(posedge clk);
      expect_register(ADDR_STATUS, 32'h0, BUSY, "STATUS after a START written while busy");
      run_slices(2, slice_total - 1);
    end
  endtask

  // End of the run
  task automatic final_checks();
    logic [31:0] status;
    phase = "draining";
    repeat (300) @(posedge clk);
    if (se_received != se_total || cg_received != cg_total)
      fail($sformatf("the run ended with %0d of %0d se words and %0d of %0d cg words", se_received, se_total, cg_received, cg_total));
    if (source_index != bs_total)
      fail($sformatf("only %0d of %0d bitstream words were taken", source_index, bs_total));
    @(posedge ahb_hclk);
    read_register(ADDR_STATUS, status);
    if (status[1:0] != 2'b00)
      fail($sformatf("STATUS reads %h at the end of the run", status));
    if (irq)
      fail("irq is high at the end of the run");
    $display("case %s done at cycle %0d: cycles with a word waiting for ready: bs_ %0d, se_ %0d, cg_ %0d",
             case_name, cycle, source_refused, se_refused, cg_refused);
  endtask

  // Cycles of the case's slices, each from its first accepted word or its
  // START, whichever is later, to its last output transfer
  function automatic longint measured_cycles();
    longint measured;
    longint from_cycle;
    measured = 0;
    for (int slice = 0; slice < slice_total; slice++) begin
      from_cycle = first_accept_cycle[slice] > start_cycle[slice] ? first_accept_cycle[slice] : start_cycle[slice];
      $display("slice %0d: first word at cycle %0d, START at cycle %0d, last output at cycle %0d",
               slice, first_accept_cycle[slice], start_cycle[slice], end_cycle[slice]);
      measured += end_cycle[slice] - from_cycle;
    end
    return measured;
  endfunction

  task automatic report_throughput();
    $display("FIGURE cycles %0d", measured_cycles());
    $display("FIGURE ideal_cycles %0d", ideal_cycles);
  endtask

  // Names separated by commas
  function automatic void split_list(input string list, ref string names [$]);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // Traffic shape
  // Reset runs trickle the bitstream at about the rate that the decoder
  // uses it, so that words are still flowing when a reset falls.
  task automatic set_traffic();
    source_stalls = test_name == "stalls";
    sink_stalls = test_name == "stalls";
    source_pace = 0;
    if (test_name == "core_reset" || test_name == "fabric_reset" || test_name == "reset_timing" || test_name == "toggle_reset") begin
      source_pace = int'(ideal_cycles / longint'(bs_total > 0 ? bs_total : 1));
      if (source_pace < 1)
        source_pace = 1;
      if (source_pace > 256)
        source_pace = 256;
    end
  endtask

  task automatic run_test();
    case (test_name)
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "regs": run_registers();
      "early_end": run_early_end();
      "reset_timing": run_reset_timing();
      "toggle_reset": run_toggle_reset();
      "core_reset_start": run_core_reset_start();
      "fabric_reset_start": run_fabric_reset_start();
      "throughput": run_throughput();
      default: begin
        setup_registers();
        run_slices(0, slice_total - 1);
      end
    endcase
  endtask

  // Test sequence
  // A run takes a list of cases and either one test for all of them or
  // one test for each.
  initial begin
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (test_list == "")
      fail("no +test given");
    if (case_list == "")
      fail("no +case given");
    random_state = seed * 32'h2C1B3C6D + 32'h1;
    foreach (start_cycle[i]) begin
      start_cycle[i] = 0;
      first_accept_cycle[i] = 0;
      end_cycle[i] = 0;
    end
    split_list(test_list, test_names);
    split_list(case_list, case_names);
    if (test_names.size() != 1 && test_names.size() != case_names.size())
      fail($sformatf("%0d tests for %0d cases", test_names.size(), case_names.size()));

    // The workload's stream starts with the first START, so that its cycle
    // count begins with the decoder's own work and not with the setup. The
    // START trials offer their slices themselves.
    for (int index = 0; index < case_names.size(); index++) begin
      test_name = test_names[test_names.size() == 1 ? 0 : index];
      case_name = case_names[index];
      if (index == 0) begin
        load_case();
        set_traffic();
        source_enable = !(test_name inside {"workload", "core_reset_start", "fabric_reset_start"});
        power_on(test_name == "regs");
      end else begin
        next_case();
        set_traffic();
      end
      run_test();
      final_checks();
    end
    if (test_name == "workload")
      report_throughput();
    $display("BENCH PASS");
    $finish;
  end

endmodule
