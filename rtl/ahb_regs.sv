// AHB-Lite register file on the fabric clock, with the configuration and
// status crossings to the core clock. START hands a held copy of PIC_SIZE
// and SLICE to the core, which captures it and pulses slice_start. The core
// counts the slice's bins, cycles and stalls and sends them back with the end
// status when the slice ends, which updates STATUS and the counters together
// and sets IRQ_STATUS.
module ahb_regs
  import edec_pkg::*;
(
  // AHB-Lite slave on the fabric clock
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // Core clock
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // Configuration
  output logic        slice_start,
  output logic [12:0] cfg_pic_width,
  output logic [12:0] cfg_pic_height,
  output logic [6:0]  cfg_ctu_x,
  output logic [6:0]  cfg_ctu_y,
  output logic        cfg_inter,

  // Status
  input  logic        slice_done,
  input  logic [1:0]  slice_status,
  input  logic [15:0] slice_ctus,
  input  logic        stat_active,
  input  logic [3:0]  stat_bins,
  input  logic        stat_stall
);

  localparam int CONFIG_BITS = 41;
  localparam int STATUS_BITS = 114;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_PIC_SIZE = 10'h002;
  localparam logic [9:0] ADDRESS_SLICE = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h005;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] ADDRESS_BIN_COUNT = 10'h007;
  localparam logic [9:0] ADDRESS_CYCLE_COUNT = 10'h008;
  localparam logic [9:0] ADDRESS_STALL_COUNT = 10'h009;

  localparam logic [31:0] ID_VALUE = 32'h4544_4543;

  // Fabric side
  logic                   access;
  logic                   write_phase;
  logic [9:0]             write_address;
  logic [9:0]             read_address;

  logic [12:0]            pic_width;
  logic [12:0]            pic_height;
  logic [6:0]             ctu_x;
  logic [6:0]             ctu_y;
  logic                   inter;
  logic                   pending;
  logic                   draining;
  logic [1:0]             last_status;
  logic [15:0]            last_ctus;
  logic [31:0]            bin_count;
  logic [31:0]            cycle_count;
  logic [31:0]            stall_count;
  logic [1:0]             irq_status;
  logic [1:0]             irq_enable;

  logic [12:0]            pic_width_next;
  logic [12:0]            pic_height_next;
  logic [6:0]             ctu_x_next;
  logic [6:0]             ctu_y_next;
  logic                   inter_next;
  logic                   pending_next;
  logic [1:0]             last_status_next;
  logic [15:0]            last_ctus_next;
  logic [31:0]            bin_count_next;
  logic [31:0]            cycle_count_next;
  logic [31:0]            stall_count_next;
  logic [1:0]             irq_status_next;
  logic [1:0]             irq_enable_next;
  logic                   busy;
  logic                   busy_next;
  logic [31:0]            read_value;

  logic [1:0]             fabric_settle;
  logic [7:0]             start_recent;
  logic                   start_quiet;
  logic                   fabric_clear_n;
  logic                   core_running;
  logic                   core_active_synced;
  logic                   core_active;
  logic                   start_request;
  logic                   done_arrival;
  logic                   done_in_flight;
  logic                   record;
  logic [STATUS_BITS-1:0] done_data;

  // Core side
  logic [3:0]             core_settle_count;
  logic                   core_settled;
  logic                   core_accepting;
  logic                   fabric_running;
  logic                   start_arrival;
  logic [CONFIG_BITS-1:0] start_data;
  logic                   slice_active;
  logic [31:0]            slice_bins;
  logic [31:0]            slice_cycles;
  logic [31:0]            slice_stalls;
  logic [31:0]            slice_bins_next;
  logic [31:0]            slice_cycles_next;
  logic [31:0]            slice_stalls_next;

  // Reset state of each side, seen from the other
  // A reset clears its side's toggle, and the other side ignores toggle
  // changes until it sees this side running again. Each side therefore
  // reports running only some cycles after its reset ends, so that even a
  // reset of one edge is seen and the cleared toggle has arrived first.
  // The core waits eight core cycles (9.4 ns), longer than the three fabric
  // stages of the done toggle (7.5 ns). The fabric waits two fabric cycles
  // (5 ns), longer than the three core stages of the start toggle (3.5 ns),
  // and no later than the first START that can follow the reset.
  //
  // The fabric can still take a START for up to three fabric cycles after
  // the core reset began, before it sees the core's flag fall, and drops it
  // then. The core therefore takes start toggles only from five cycles after
  // its flag rises. Such a stale toggle arrives by the eleventh core cycle
  // after the reset began, and the first START that follows the flag's rise
  // arrives seven cycles after that rise at the earliest, so two cycles are
  // left on each side with one late synchronizer stage.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      core_settle_count <= '0;
      core_settled <= 1'b0;
      core_accepting <= 1'b0;
    end else if (!core_accepting) begin
      core_settle_count <= core_settle_count + 1'b1;
      if (core_settle_count == 4'd7)
        core_settled <= 1'b1;
      if (core_settle_count == 4'd12)
        core_accepting <= 1'b1;
    end
  end

  // A fabric reset within eight cycles of a START leaves the start toggle and
  // the fabric's flag as they are, so that START still reaches the core. They
  // are cleared at the first reset edge after that.
  assign start_quiet = !(|start_recent);
  assign fabric_clear_n = ahb_hresetn || !start_quiet;

  always_ff @(posedge ahb_hclk) begin
    if (!fabric_clear_n)
      fabric_settle <= '0;
    else
      fabric_settle <= {fabric_settle[0], 1'b1};
  end

  sync_2ff u_core_reset (
    .clk(ahb_hclk),
    .d  (core_settled),
    .q  (core_running)
  );

  sync_2ff u_fabric_reset (
    .clk(clk),
    .d  (fabric_settle[1]),
    .q  (fabric_running)
  );

  // Configuration into the core
  toggle_crossing #(
    .WIDTH(CONFIG_BITS)
  ) u_start (
    .send_clk      (ahb_hclk),
    .send_rst_n    (fabric_clear_n),
    .scan_en       (scan_en),
    .send          (start_request && ahb_hresetn),
    .send_data     ({pic_width, pic_height, ctu_x, ctu_y, inter}),
    .held_data     (start_data),
    .receive_clk   (clk),
    .receiver_running(core_accepting),
    .sender_running(fabric_running),
    .arrival       (start_arrival),
    .in_flight     ()
  );

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      slice_start <= 1'b0;
      cfg_pic_width <= '0;
      cfg_pic_height <= '0;
      cfg_ctu_x <= '0;
      cfg_ctu_y <= '0;
      cfg_inter <= 1'b0;
    end else begin
      slice_start <= start_arrival;
      if (start_arrival)
        {cfg_pic_width, cfg_pic_height, cfg_ctu_x, cfg_ctu_y, cfg_inter} <= start_data;
    end
  end

  // Slice counters on the core clock
  assign slice_bins_next = slice_bins + (stat_active ? 32'(stat_bins) : 32'd0);
  assign slice_cycles_next = slice_cycles + 32'(slice_active);
  assign slice_stalls_next = slice_stalls + 32'(stat_active && stat_stall);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      slice_active <= 1'b0;
      slice_bins <= '0;
      slice_cycles <= '0;
      slice_stalls <= '0;
    end else if (slice_start) begin
      slice_active <= 1'b1;
      slice_bins <= '0;
      slice_cycles <= '0;
      slice_stalls <= '0;
    end else begin
      if (slice_done)
        slice_active <= 1'b0;
      slice_bins <= slice_bins_next;
      slice_cycles <= slice_cycles_next;
      slice_stalls <= slice_stalls_next;
    end
  end

  // Status back to the fabric, with this cycle's counts included
  toggle_crossing #(
    .WIDTH(STATUS_BITS)
  ) u_done (
    .send_clk      (clk),
    .send_rst_n    (rst_core_n),
    .scan_en       (scan_en),
    .send          (slice_done),
    .send_data     ({slice_status, slice_ctus, slice_bins_next, slice_cycles_next, slice_stalls_next}),
    .held_data     (done_data),
    .receive_clk   (ahb_hclk),
    .receiver_running(ahb_hresetn && fabric_settle[1]),
    .sender_running(core_running),
    .arrival       (done_arrival),
    .in_flight     (done_in_flight)
  );

  // The activity flag takes as many stages as the done toggle, so it never
  // falls before that toggle shows in the synchronizer
  sync_2ff u_core_active (
    .clk(ahb_hclk),
    .d  (slice_active),
    .q  (core_active_synced)
  );

  always_ff @(posedge ahb_hclk) begin
    core_active <= core_active_synced;
  end

  // Address phase
  assign access = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign read_address = ahb_haddr;

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      write_phase <= 1'b0;
      write_address <= '0;
    end else begin
      write_phase <= access && ahb_hwrite;
      if (access)
        write_address <= ahb_haddr;
    end
  end

  // A START taken just before a fabric reset still reaches the core, and it
  // shows in the core's activity flag only some cycles later. A START is
  // therefore remembered for eight fabric cycles, through a fabric reset,
  // which covers the six cycles that the flag takes with both synchronizers
  // late. A core reset drops every such START, so it clears them.
  always_ff @(posedge ahb_hclk) begin
    if (!core_running)
      start_recent <= '0;
    else
      start_recent <= {start_recent[6:0], start_request && ahb_hresetn};
  end

  // After a fabric reset the core may still be finishing a slice. STATUS
  // shows it busy until that slice's status has arrived, and the status is
  // dropped because this side did not request the slice.
  assign busy = core_running && (pending || (draining && (core_active || done_in_flight || |start_recent)));
  assign start_request = write_phase && (write_address == ADDRESS_CTRL) && ahb_hwdata[0] && !busy && core_running;
  assign record = done_arrival && pending;

  // Register updates in the data phase
  always_comb begin
    pic_width_next = pic_width;
    pic_height_next = pic_height;
    ctu_x_next = ctu_x;
    ctu_y_next = ctu_y;
    inter_next = inter;
    irq_enable_next = irq_enable;
    irq_status_next = irq_status;

    if (write_phase) begin
      case (write_address)
        ADDRESS_PIC_SIZE: begin
          pic_width_next = ahb_hwdata[12:0];
          pic_height_next = ahb_hwdata[28:16];
        end
        ADDRESS_SLICE: begin
          ctu_x_next = ahb_hwdata[6:0];
          ctu_y_next = ahb_hwdata[14:8];
          inter_next = ahb_hwdata[16];
        end
        ADDRESS_IRQ_STATUS: begin
          irq_status_next = irq_status & ~ahb_hwdata[1:0];
        end
        ADDRESS_IRQ_ENABLE: begin
          irq_enable_next = ahb_hwdata[1:0];
        end
        default: begin
        end
      endcase
    end

    // An arriving status wins over a clear in the same cycle
    last_status_next = last_status;
    last_ctus_next = last_ctus;
    bin_count_next = bin_count;
    cycle_count_next = cycle_count;
    stall_count_next = stall_count;
    if (record) begin
      {last_status_next, last_ctus_next, bin_count_next, cycle_count_next, stall_count_next} = done_data;
      irq_status_next[0] = 1'b1;
      if (done_data[STATUS_BITS-1 -: 2] != END_OK)
        irq_status_next[1] = 1'b1;
    end

    if (!core_running)
      pending_next = 1'b0;
    else if (start_request)
      pending_next = 1'b1;
    else if (done_arrival)
      pending_next = 1'b0;
    else
      pending_next = pending;

    busy_next = core_running && (pending_next || (draining && (core_active || done_in_flight || |start_recent)));
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      pic_width <= '0;
      pic_height <= '0;
      ctu_x <= '0;
      ctu_y <= '0;
      inter <= 1'b0;
      pending <= 1'b0;
      draining <= 1'b1;
      last_status <= '0;
      last_ctus <= '0;
      bin_count <= '0;
      cycle_count <= '0;
      stall_count <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      pic_width <= pic_width_next;
      pic_height <= pic_height_next;
      ctu_x <= ctu_x_next;
      ctu_y <= ctu_y_next;
      inter <= inter_next;
      pending <= pending_next;
      if (!core_running || (!core_active && !done_in_flight && !(|start_recent)))
        draining <= 1'b0;
      last_status <= last_status_next;
      last_ctus <= last_ctus_next;
      bin_count <= bin_count_next;
      cycle_count <= cycle_count_next;
      stall_count <= stall_count_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Read data is taken in the address phase from the values after this
  // cycle's write, so a read right behind a write returns the new value.
  always_comb begin
    case (read_address)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_PIC_SIZE:    read_value = {3'b0, pic_height_next, 3'b0, pic_width_next};
      ADDRESS_SLICE:       read_value = {15'b0, inter_next, 1'b0, ctu_y_next, 1'b0, ctu_x_next};
      ADDRESS_STATUS:      read_value = {last_ctus_next, 12'b0, last_status_next, !core_running, busy_next};
      ADDRESS_IRQ_STATUS:  read_value = {30'b0, irq_status_next};
      ADDRESS_IRQ_ENABLE:  read_value = {30'b0, irq_enable_next};
      ADDRESS_BIN_COUNT:   read_value = bin_count_next;
      ADDRESS_CYCLE_COUNT: read_value = cycle_count_next;
      ADDRESS_STALL_COUNT: read_value = stall_count_next;
      default:             read_value = 32'b0;
    endcase
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn)
      ahb_hrdata <= '0;
    else if (access && !ahb_hwrite)
      ahb_hrdata <= read_value;
    else
      ahb_hrdata <= '0;
  end

  // Every transfer completes at once with an OKAY response
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
