// Context model store
//
// The 256 models live in four single-port banks (model i in bank i mod 4 at
// address i div 4) behind a cache in flops that holds models 0 to 63 and two
// luma coefficient sets, each entry with the mps and qlps >> 8 of its average.
// Two read ports fetch the models at ctx(N0) and ctx(N1), which the sequencer
// keeps in flops, and the late bin only picks one of them as the next M. The
// updated model is forwarded where an index matches and written a cycle later.
// A luma set loads one quad of four models a cycle from the cycle in which it
// is first requested, and each quad can be read as soon as it arrives. A set
// that is requested again while its write-back is still pending loads from
// the write-back buffer, and the evicted set takes its place there quad by
// quad. The banks take the flagged quads of the slot named least recently
// whenever they are free, so the set that the next load evicts is usually
// clean and its load does not wait for the buffer.
module ctx_store
  import edec_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Slice control
  input  logic            engine_start,

  // Bin loop
  input  engine_op_t      seq_op,
  input  logic            engine_fire,
  input  logic            engine_bin,
  input  logic [7:0]      seq_ctx_cur,
  input  logic [1:0][7:0] seq_ctx_next,

  // Luma coefficient set
  input  logic            luma_set_valid,
  input  logic [3:0]      luma_set,

  // Current model
  output logic            model_mps,
  output logic [4:0]      model_qlps,
  output logic            model_valid,
  output logic            ctx_ready
);

  localparam int ENTRY_BITS = MODEL_BITS + 6;
  localparam int QUADS = COEF_SET_SIZE / CTX_BANKS;
  localparam int PORTS = 2;

  // A cache entry is {pa, pb, mps, qlps >> 8}. Luma set s is tagged 4 + s,
  // the index bits [7:4] of its models.
  typedef struct packed {
    logic                  valid;
    logic [3:0]            tag;
    logic [ENTRY_BITS-1:0] entry;
  } candidate_t;

  // Initial values, 4096 + 2048 * class
  function automatic logic [1:0] initial_class(input logic [7:0] index);
    logic [1:0] value;

    if (index >= 8'(CTX_CHROMA_COEF)) begin
      value = index[3] ? 2'd0 : 2'd1;
    end else if (index >= 8'(CTX_CBF_Y)) begin
      value = 2'd3;
    end else if (index >= 8'(CTX_CBF_U)) begin
      value = 2'd1;
    end else if (index >= 8'(CTX_CBF_ROOT)) begin
      value = 2'd3;
    end else if (index >= 8'(CTX_MVD_GT1)) begin
      value = 2'd1;
    end else if (index >= 8'(CTX_MVD_GT0)) begin
      value = 2'd3;
    end else if (index >= 8'(CTX_CHROMA_MODE)) begin
      value = 2'd1;
    end else if (index >= 8'(CTX_MPM_IDX)) begin
      value = 2'd2;
    end else if (index >= 8'(CTX_MPM_FLAG)) begin
      value = 2'd3;
    end else if (index >= 8'(CTX_PRED_MODE)) begin
      value = 2'd0;
    end else if (index >= 8'(CTX_SKIP)) begin
      value = 2'd1;
    end else if (index >= 8'(CTX_SPLIT_TYPE)) begin
      value = 2'd2;
    end else if (index >= 8'(CTX_MT_SPLIT)) begin
      value = 2'd1;
    end else begin
      value = 2'd2;
    end
    return value;
  endfunction

  logic [MODEL_BITS-1:0] initial_model [4];
  logic [ENTRY_BITS-1:0] initial_entry [4];

  for (genvar c = 0; c < 4; c++) begin : initial_value
    logic [PROB_BITS-1:0] probability;
    logic                 mps;
    logic [4:0]           qlps;

    assign probability = PROB_BITS'((c + 2) << 11);
    assign initial_model[c] = {probability, probability};
    assign initial_entry[c] = {initial_model[c], mps, qlps};

    model_summary summary (
      .model (initial_model[c]),
      .mps   (mps),
      .qlps  (qlps)
    );
  end

  // Operation of this cycle
  logic stall;
  logic step;
  logic update;

  assign stall = !engine_fire;
  assign step = engine_fire && (seq_op == OP_CTX || seq_op == OP_TERM);
  assign update = engine_fire && seq_op == OP_CTX;

  // Current model
  logic                  model_valid_q;
  logic [ENTRY_BITS-1:0] model_q;

  assign model_mps = model_q[5];
  assign model_qlps = model_q[4:0];
  assign model_valid = model_valid_q;

  // Update of the current model
  logic [MODEL_BITS-1:0] model_zero;
  logic [MODEL_BITS-1:0] model_one;
  logic [5:0]            summary_zero;
  logic [5:0]            summary_one;
  logic [ENTRY_BITS-1:0] update_entry;

  model_update updater (
    .model        (model_q[ENTRY_BITS-1:6]),
    .model_zero   (model_zero),
    .model_one    (model_one),
    .summary_zero (summary_zero),
    .summary_one  (summary_one)
  );

  assign update_entry = engine_bin ? {model_one, summary_one} : {model_zero, summary_zero};

  // Cache state
  logic [ENTRY_BITS-1:0] resident [RESIDENT_CTX];
  logic [ENTRY_BITS-1:0] slot_entry [LUMA_SLOTS][COEF_SET_SIZE];
  logic [3:0]            slot_tag [LUMA_SLOTS];
  logic [LUMA_SLOTS-1:0] slot_tagged;
  logic [QUADS-1:0]      quad_ready [LUMA_SLOTS];
  logic [QUADS-1:0]      quad_dirty [LUMA_SLOTS];

  // The updated model is written into the cache a cycle after its bin, so
  // the late bin reaches only these flops and M instead of every entry. Its
  // target is fixed when the bin is decided, and reads of the next cycle take
  // the pending value.
  logic                  pending;
  logic [7:0]            pending_index;
  logic                  pending_slot;
  logic [ENTRY_BITS-1:0] pending_entry;
  logic [LUMA_SLOTS-1:0] update_slot;

  always_comb begin
    for (int s = 0; s < LUMA_SLOTS; s++) begin
      update_slot[s] = slot_tagged[s] && slot_tag[s] == seq_ctx_cur[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || engine_start) begin
      pending <= 1'b0;
      pending_index <= '0;
      pending_slot <= 1'b0;
      pending_entry <= '0;
    end else begin
      pending <= update && (seq_ctx_cur[7:6] == 2'd0 || |update_slot);
      pending_index <= seq_ctx_cur;
      pending_slot <= update_slot[1];
      pending_entry <= update_entry;
    end
  end

  // Quad arriving from the banks
  logic                  read_pending;
  logic                  read_slot;
  logic [1:0]            read_quad;
  logic [ENTRY_BITS-1:0] load_entry [CTX_BANKS];

  // Read ports
  logic [7:0] port_index [PORTS];
  candidate_t port_read [PORTS];

  // A stall re-reads M at ctx(S). A bypass operation loads the model of the
  // state after its run, which stays correct while the run continues.
  assign port_index[0] = stall ? seq_ctx_cur : seq_ctx_next[0];
  assign port_index[1] = seq_ctx_next[1];

  for (genvar p = 0; p < PORTS; p++) begin : read_port
    logic [7:0]            index;
    logic                  resident_hit;
    logic                  arriving;
    logic [LUMA_SLOTS-1:0] slot_match;
    logic [LUMA_SLOTS-1:0] slot_hit;
    logic [ENTRY_BITS-1:0] entry;

    assign index = port_index[p];
    assign resident_hit = index[7:6] == 2'd0;
    assign arriving = read_pending && read_quad == index[3:2] && slot_tag[read_slot] == index[7:4];

    always_comb begin
      for (int s = 0; s < LUMA_SLOTS; s++) begin
        slot_match[s] = slot_tagged[s] && slot_tag[s] == index[7:4];
        slot_hit[s] = slot_match[s] && quad_ready[s][index[3:2]];
      end

      if (pending && index == pending_index) begin
        entry = pending_entry;
      end else if (resident_hit) begin
        entry = resident[index[5:0]];
      end else if (arriving) begin
        entry = load_entry[index[1:0]];
      end else if (slot_match[0]) begin
        entry = slot_entry[0][index[3:0]];
      end else begin
        entry = slot_entry[LUMA_SLOTS-1][index[3:0]];
      end
    end

    // A quad counts as present in the cycle in which its bank data arrives,
    // and that data bypasses the slot.
    assign port_read[p] = {resident_hit || arriving || |slot_hit, index[7:4], entry};
  end

  // Luma set requests
  logic [3:0]            request_tag;
  logic [LUMA_SLOTS-1:0] request_hit;
  logic                  recent;
  logic                  victim;
  logic                  victim_dirty;
  logic                  start_load;
  logic                  evict;
  logic                  spill;
  logic [3:0]            evict_tag;

  logic                  load_active;
  logic                  load_slot;
  logic                  load_evict;
  logic                  load_forward;
  logic [1:0]            issue_count;
  logic                  issue;
  logic                  issue_slot;
  logic [3:0]            issue_tag;
  logic [1:0]            issue_quad;
  logic                  capture;
  logic [QUADS-1:0]      capture_dirty;
  logic [3:0]            wb_tag;
  logic [QUADS-1:0]      wb_pending;
  logic                  forward;

  logic                  init_active;
  logic [5:0]            init_count;

  assign request_tag = luma_set + 4'd4;

  always_comb begin
    for (int s = 0; s < LUMA_SLOTS; s++) begin
      request_hit[s] = slot_tagged[s] && slot_tag[s] == request_tag;
    end
  end

  // Prefer an empty slot, else the one requested least recently.
  assign victim = !slot_tagged[0] ? 1'b0 : !slot_tagged[1] ? 1'b1 : !recent;

  // A victim with flagged quads goes to the write-back buffer, so its
  // eviction waits while the buffer holds flagged quads of another set. A
  // set waiting there is taken back instead of read from the banks. The
  // eviction also waits while the current bin may update the victim, so that
  // no write to the slot is still pending when the slot is copied. An update
  // landing in this cycle counts as a flagged quad.
  assign forward = wb_pending != '0 && wb_tag == request_tag;
  assign victim_dirty = quad_dirty[victim] != '0
                        || pending && pending_index[7:6] != 2'd0 && pending_slot == victim;
  assign start_load = luma_set_valid && !(|request_hit) && !load_active && ctx_ready
                      && (!slot_tagged[victim]
                          || (!victim_dirty || wb_pending == '0 || forward) && !update_slot[victim]);
  assign evict = start_load && slot_tagged[victim];
  assign spill = evict && (victim_dirty && wb_pending == '0 || forward);
  assign evict_tag = slot_tag[victim];

  // Candidates for M
  candidate_t update_zero;
  candidate_t update_one;
  candidate_t zero_path;
  candidate_t one_path;

  assign update_zero = {1'b1, seq_ctx_cur[7:4], model_zero, summary_zero};
  assign update_one = {1'b1, seq_ctx_cur[7:4], model_one, summary_one};

  // The model updated this cycle replaces the copy read from the cache.
  // A copy whose set is evicted this cycle turns invalid, so M never holds a
  // model that the cache no longer updates.
  always_comb begin
    zero_path = update && seq_ctx_next[0] == seq_ctx_cur ? update_zero : port_read[0];
    one_path = update && seq_ctx_next[1] == seq_ctx_cur ? update_one : port_read[1];
    if (evict && zero_path.tag == evict_tag) begin
      zero_path.valid = 1'b0;
    end
    if (evict && one_path.tag == evict_tag) begin
      one_path.valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || engine_start) begin
      model_valid_q <= 1'b0;
      model_q <= '0;
    end else if (step && engine_bin) begin
      model_valid_q <= one_path.valid;
      model_q <= one_path.entry;
    end else begin
      model_valid_q <= zero_path.valid;
      model_q <= zero_path.entry;
    end
  end

  // Resident entries
  for (genvar i = 0; i < RESIDENT_CTX; i++) begin : resident_entry
    logic                  write;
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] value;

    assign write = pending && pending_index == 8'(i);
    assign resident[i] = value;

    clk_gate gate (
      .clk     (clk),
      .enable  (!rst_n || engine_start || write),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= initial_entry[initial_class(8'(i))];
      end else if (engine_start) begin
        value <= initial_entry[initial_class(8'(i))];
      end else begin
        value <= pending_entry;
      end
    end
  end

  // Bank read data, or the quad taken back from the write-back buffer, with
  // its summary
  logic [MODEL_BITS-1:0] ram_read_data [CTX_BANKS];
  logic [MODEL_BITS-1:0] wb_model [COEF_SET_SIZE];
  logic                  read_forward;

  for (genvar b = 0; b < CTX_BANKS; b++) begin : load_summary
    logic [MODEL_BITS-1:0] model;
    logic                  mps;
    logic [4:0]            qlps;

    assign model = read_forward ? wb_model[4 * read_quad + b] : ram_read_data[b];

    model_summary summary (
      .model (model),
      .mps   (mps),
      .qlps  (qlps)
    );

    assign load_entry[b] = {model, mps, qlps};
  end

  // Luma slot entries
  for (genvar s = 0; s < LUMA_SLOTS; s++) begin : slot
    for (genvar j = 0; j < COEF_SET_SIZE; j++) begin : entry
      logic                  load;
      logic                  write;
      logic                  gated_clk;
      logic [ENTRY_BITS-1:0] value;

      assign load = read_pending && read_slot == 1'(s) && read_quad == 2'(j / CTX_BANKS);
      assign write = pending && pending_index[7:6] != 2'd0 && pending_slot == 1'(s)
                     && pending_index[3:0] == 4'(j);
      assign slot_entry[s][j] = value;

      clk_gate gate (
        .clk     (clk),
        .enable  (!rst_n || load || write),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          value <= '0;
        end else if (load) begin
          value <= load_entry[j % CTX_BANKS];
        end else begin
          value <= pending_entry;
        end
      end
    end
  end

  // Write-back buffer. Each quad of the evicted set is copied as the same
  // quad of the new set arrives in the slot, after the last update of the old
  // set has landed. A quad taken back from the buffer is read in that cycle,
  // so the two sets trade places.
  for (genvar q = 0; q < QUADS; q++) begin : wb_quad
    logic copy;
    logic wb_clk;

    assign copy = read_pending && load_evict && read_quad == 2'(q);

    clk_gate wb_gate (
      .clk     (clk),
      .enable  (!rst_n || copy),
      .scan_en (scan_en),
      .gclk    (wb_clk)
    );

    for (genvar k = 0; k < CTX_BANKS; k++) begin : wb_entry
      logic [MODEL_BITS-1:0] value;

      assign wb_model[4 * q + k] = value;

      always_ff @(posedge wb_clk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= slot_entry[load_slot][4 * q + k][ENTRY_BITS-1:6];
        end
      end
    end
  end

  // Bank access by priority
  logic       drain;
  logic [1:0] drain_quad;
  logic       drain_data;
  logic       clean;
  logic       clean_slot;
  logic [1:0] clean_quad;

  // The first quad is read in the cycle of the request, ahead of any drain.
  // Quads go in the order 1, 0, 2, 3, because quad 1 holds the significance
  // contexts of group (0, 0), which a one-group region reads first. The drain
  // also waits for the last quad's copy.
  assign issue = start_load || load_active;
  assign issue_slot = start_load ? victim : load_slot;
  assign issue_tag = start_load ? request_tag : slot_tag[load_slot];
  assign issue_quad = start_load ? 2'd1 : issue_count[1] ? issue_count : {1'b0, !issue_count[0]};
  assign drain = !init_active && !issue && !read_pending && wb_pending != '0;

  // The write data needs no load term, since a load cycle writes nothing, so
  // it selects on flops alone.
  assign drain_data = !init_active && !load_active && !read_pending && wb_pending != '0;

  always_comb begin
    drain_quad = 2'd0;
    for (int q = QUADS - 1; q >= 0; q--) begin
      if (wb_pending[q]) begin
        drain_quad = 2'(q);
      end
    end
  end

  // Cleaning of the slot named least recently, which the next eviction
  // takes. No bin of the current coding unit updates it, so its quads stay
  // clean once written. An update landing in the cycle of the write flags the
  // quad again. A slot whose load is still arriving is left alone.
  assign clean_slot = !recent;
  assign clean = !init_active && !issue && !drain && slot_tagged[clean_slot] && quad_dirty[clean_slot] != '0
                 && !(read_pending && read_slot == clean_slot);

  always_comb begin
    clean_quad = 2'd0;
    for (int q = QUADS - 1; q >= 0; q--) begin
      if (quad_dirty[clean_slot][q]) begin
        clean_quad = 2'(q);
      end
    end
  end

  for (genvar b = 0; b < CTX_BANKS; b++) begin : bank
    logic                  enable;
    logic                  write;
    logic [5:0]            address;
    logic [MODEL_BITS-1:0] write_data;

    assign enable = init_active || issue || drain || clean;
    assign write = init_active || drain || clean;

    always_comb begin
      if (init_active) begin
        address = init_count;
      end else if (issue) begin
        address = {issue_tag, issue_quad};
      end else if (drain) begin
        address = {wb_tag, drain_quad};
      end else begin
        address = {slot_tag[clean_slot], clean_quad};
      end
    end

    always_comb begin
      if (init_active) begin
        write_data = initial_model[initial_class({init_count, 2'(b)})];
      end else if (drain_data) begin
        write_data = wb_model[4 * drain_quad + b];
      end else begin
        write_data = slot_entry[clean_slot][4 * clean_quad + b][ENTRY_BITS-1:6];
      end
    end

    ctx_ram ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (ram_read_data[b])
    );
  end

  // Initialisation and set loading
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_count <= '0;
      ctx_ready <= 1'b0;
    end else if (engine_start) begin
      init_active <= 1'b1;
      init_count <= '0;
      ctx_ready <= 1'b0;
    end else if (init_active) begin
      init_count <= init_count + 6'd1;
      if (init_count == 6'(CTX_WORDS - 1)) begin
        init_active <= 1'b0;
        ctx_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || engine_start) begin
      slot_tagged <= '0;
      for (int s = 0; s < LUMA_SLOTS; s++) begin
        slot_tag[s] <= '0;
        quad_ready[s] <= '0;
        quad_dirty[s] <= '0;
      end
      recent <= 1'b0;
      load_active <= 1'b0;
      load_slot <= 1'b0;
      load_evict <= 1'b0;
      load_forward <= 1'b0;
      issue_count <= '0;
      read_pending <= 1'b0;
      read_forward <= 1'b0;
      read_slot <= 1'b0;
      read_quad <= '0;
      capture <= 1'b0;
      capture_dirty <= '0;
      wb_tag <= '0;
      wb_pending <= '0;
    end else begin
      if (luma_set_valid && request_hit[0]) begin
        recent <= 1'b0;
      end else if (luma_set_valid && request_hit[1]) begin
        recent <= 1'b1;
      end else if (start_load) begin
        recent <= victim;
      end

      // Bank reads, one quad of four models a cycle
      read_pending <= issue;
      read_forward <= start_load ? forward : load_active && load_forward;
      read_slot <= issue_slot;
      read_quad <= issue_quad;
      if (read_pending) begin
        quad_ready[read_slot][read_quad] <= 1'b1;
      end
      if (load_active) begin
        issue_count <= issue_count + 2'd1;
        if (issue_count == 2'(QUADS - 1)) begin
          load_active <= 1'b0;
        end
      end

      // Eviction and the start of a load. Clearing the ready quads of the slot
      // takes priority over the last quad of its previous set arriving. A set
      // taken back from the buffer keeps the buffer's pending quads as its own
      // written quads.
      capture <= evict;
      if (start_load) begin
        slot_tagged[victim] <= 1'b1;
        slot_tag[victim] <= request_tag;
        quad_ready[victim] <= '0;
        load_active <= 1'b1;
        load_slot <= victim;
        load_evict <= spill;
        load_forward <= forward;
        issue_count <= 2'd1;
        capture_dirty <= forward ? wb_pending : '0;
      end
      if (spill) begin
        wb_tag <= evict_tag;
      end

      // Write-back of the quads written since their load or their last
      // cleaning. A clean set is dropped, so its eviction leaves the banks
      // and the buffer free.
      if (clean) begin
        quad_dirty[clean_slot][clean_quad] <= 1'b0;
      end
      if (pending && pending_index[7:6] != 2'd0) begin
        quad_dirty[pending_slot][pending_index[3:2]] <= 1'b1;
      end
      if (capture) begin
        quad_dirty[load_slot] <= capture_dirty;
      end
      if (capture && load_evict) begin
        wb_pending <= quad_dirty[load_slot];
      end else if (drain) begin
        wb_pending[drain_quad] <= 1'b0;
      end
    end
  end

endmodule
