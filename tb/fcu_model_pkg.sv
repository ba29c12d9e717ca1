// Champagne-FCU reference model

package fcu_model_pkg;

  // sizes
  localparam int TILES = 8;
  localparam int LINKS = 16;
  localparam int CHIP_LINKS = TILES * LINKS;
  localparam int QUEUES = 4 * LINKS;
  localparam int CHIP_QUEUES = TILES * QUEUES;
  localparam int PORTS = 4;
  localparam int CHIP_PORTS = TILES * PORTS;
  localparam int SEGMENTS = 2 * TILES;
  localparam int GROUPS = fcu_pkg::NUM_GROUPS;

  // record ring, model lag and history depth
  // The model runs eight edges behind the ports, so that a register acknowledge is known before the cell
  // launched three edges ahead of it, which must already see the write.
  localparam int RING = 32;
  localparam int LAG = 8;
  localparam int HISTORY = 256;

  // The last link of the chip is never stalled, so it shows the stream as the top sends it.
  localparam int REFERENCE_LINK = CHIP_LINKS - 1;

  // Where the specification leaves a delay to the implementation, these bound it.
  localparam int TICK_EARLY = 2;
  localparam int TICK_LATE = 10;
  localparam int COUNTER_LATENCY = 24;
  localparam int CELL_COUNT_SLACK = 16;

  // packing edges: a segment sent at edge s is in the first cell launched at s + LEAD or later
  localparam int LEAD = 7;
  localparam int BOUNDARY_TO_LAUNCH = 4;
  localparam int FIRST_LAUNCH = 11;

  // A register access executes no earlier than the third core_clk edge after the reg_clk edge that samples
  // the request, and no later than two reg_clk cycles (8 edges) before reg_ack rises. A bitmap word read at
  // that edge holds the segments sent BITMAP_LAG edges earlier.
  localparam int EXECUTE_EARLIEST = 3;
  localparam int EXECUTE_LATEST = 8;
  localparam int BITMAP_LAG = 3;

  // other readings, run only to name the point that a failing cell contradicts
  localparam int OTHER_LEAD_MIN = 1;
  localparam int OTHER_LEAD_MAX = 10;
  localparam int SUMMARY_EARLY = 16;
  localparam int SUMMARY_LATE = 7;

  // A peer is corrected within 17 cells, plus depth to cell, the cell itself and up to four beats of trailing.
  localparam int PEER_BOUND = 17 * 8 + 16 + 8 + 4;

  // reset values
  localparam logic [9:0] THRESHOLD_RESET [4] = '{10'd512, 10'd384, 10'd768, 10'd640};
  localparam logic [15:0] AGE_RESET = 16'h0400;
  localparam logic [1:0] CONTROL_RESET = 2'b11;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_AGE = 16'h0008;
  localparam logic [15:0] ADDRESS_CELLS = 16'h0010;
  localparam logic [15:0] ADDRESS_SEGMENTS = 16'h0014;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0040;
  localparam logic [15:0] ADDRESS_DROPS = 16'h0080;
  localparam logic [15:0] ADDRESS_ERRORS = 16'h00A0;
  localparam logic [15:0] ADDRESS_BITMAP = 16'h0100;

  // port values of one core_clk edge: inputs sampled at it, outputs registered at it
  typedef struct {
    logic rst_n;
    logic [CHIP_LINKS-1:0] rx_valid;
    logic [CHIP_LINKS-1:0] rx_sop;
    logic [32*CHIP_LINKS-1:0] rx_data;
    logic [10*CHIP_QUEUES-1:0] depth;
    logic [CHIP_PORTS-1:0] lookup_valid;
    logic [6*CHIP_PORTS-1:0] lookup_group;
    logic [2*CHIP_PORTS-1:0] lookup_prio;
    logic [CHIP_LINKS-1:0] tx_ready;
    logic [CHIP_LINKS-1:0] tx_valid;
    logic [CHIP_LINKS-1:0] tx_sop;
    logic [32*CHIP_LINKS-1:0] tx_data;
    logic [CHIP_PORTS-1:0] response_valid;
    logic [16*CHIP_PORTS-1:0] response_mask;
  } port_record;

  // register file snapshot
  typedef struct packed {
    logic [1:0] control;
    logic [15:0] age;
    logic [16*10-1:0] thresholds;
  } register_file;

  function automatic int ring_slot(int edge_index);
    return edge_index & (RING - 1);
  endfunction

  function automatic int history_slot(int edge_index);
    return edge_index & (HISTORY - 1);
  endfunction

  function automatic logic [23:0] check_field(logic [31:0] parity, logic [7:0] summary);
    logic [31:0] folded;
    folded = parity ^ {24'h0, summary};
    return ~(folded[23:0] ^ {16'h0, folded[31:24]});
  endfunction

  function automatic bit next_level(int depth, int on, int off, bit current);
    if (depth >= on) return 1'b1;
    if (depth < off) return 1'b0;
    return current;
  endfunction

  // Each byte of the bitmap holds the four priorities of one link, so the summary is their OR.
  function automatic logic [7:0] summary_of(logic [1023:0] bitmap);
    logic [7:0] folded;
    folded = '0;
    for (int i = 0; i < 128; i++) folded |= bitmap[8*i +: 8];
    return folded;
  endfunction

  function automatic register_file reset_registers();
    register_file file;
    file.control = CONTROL_RESET;
    file.age = AGE_RESET;
    for (int i = 0; i < 16; i++) file.thresholds[10*i +: 10] = THRESHOLD_RESET[i % 4];
    return file;
  endfunction

  // ---------------------------------------------------------------------------
  // Status builders of all tiles, for one reading of the tie between segments
  // ---------------------------------------------------------------------------

  // Policy 0 is the interface's rule: when both segments differ, the one not sent last goes first, and
  // segment 0 after reset. Policy 1 starts with segment 1, and policies 2 and 3 take segment 0 or 1
  // after a cycle that sent nothing.

  class status_builder;
    int policy;
    logic [63:0] copy [TILES][2];
    int previous [TILES];
    int last [TILES];
    logic [1023:0] view [HISTORY];
    logic [15:0] sent [HISTORY];
    logic [7:0] summary [HISTORY];

    function new(int policy);
      this.policy = policy;
      for (int i = 0; i < HISTORY; i++) begin
        view[i] = '0;
        sent[i] = '0;
        summary[i] = '0;
      end
      clear(0);
    endfunction

    function void clear(int edge_index);
      for (int t = 0; t < TILES; t++) begin
        copy[t][0] = '0;
        copy[t][1] = '0;
        previous[t] = -1;
        last[t] = (policy == 1) ? 0 : 1;
      end
      view[history_slot(edge_index)] = '0;
      sent[history_slot(edge_index)] = '0;
      summary[history_slot(edge_index)] = '0;
    endfunction

    // Send at most one changed segment of each tile
    function void step(int edge_index, logic [127:0] status [TILES]);
      logic [1023:0] bitmap;
      logic [15:0] segments;
      bitmap = view[history_slot(edge_index - 1)];
      segments = '0;
      for (int t = 0; t < TILES; t++) begin
        bit differs_low;
        bit differs_high;
        int choice;
        differs_low = status[t][63:0] != copy[t][0];
        differs_high = status[t][127:64] != copy[t][1];
        choice = -1;
        if (differs_low && differs_high) begin
          if (previous[t] >= 0) choice = 1 - previous[t];
          else if (policy <= 1) choice = 1 - last[t];
          else choice = policy - 2;
        end else if (differs_low) begin
          choice = 0;
        end else if (differs_high) begin
          choice = 1;
        end
        previous[t] = choice;
        if (choice >= 0) begin
          copy[t][choice] = status[t][64*choice +: 64];
          bitmap[128*t + 64*choice +: 64] = copy[t][choice];
          segments[2*t + choice] = 1'b1;
          last[t] = choice;
        end
      end
      view[history_slot(edge_index)] = bitmap;
      sent[history_slot(edge_index)] = segments;
      summary[history_slot(edge_index)] = (segments != 0) ? summary_of(bitmap) : summary[history_slot(edge_index - 1)];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Cell packer
  // ---------------------------------------------------------------------------

  // The reference packer follows the interface's packing rules. Each other reading changes one of its
  // points (the tie between segments, the lead from the spine to the cell, values one edge newer than the
  // pending flags, the refresh slot moving the round-robin pointer, the search starting at segment 1).
  // They never pass a cell: they are run only to name the point when a cell contradicts the reference.
  class packer;
    string name;
    bit reference;
    int lead;
    int value_lead;
    bit pointer_counts_refresh;
    int pointer_reset;
    status_builder builder;
    bit alive;
    bit refresh;
    string failure;
    logic [15:0] pending;
    int consumed;
    int pointer;
    int refresh_index;
    int refresh_pass;
    int sequence_number;
    logic [31:0] beat [8];
    int slot_count;

    function new(string name, status_builder builder, int lead, int value_lead, bit pointer_counts_refresh,
                 int pointer_reset);
      this.name = name;
      this.builder = builder;
      this.lead = lead;
      this.value_lead = value_lead;
      this.pointer_counts_refresh = pointer_counts_refresh;
      this.pointer_reset = pointer_reset;
      reference = (builder.policy == 0 && lead == LEAD && value_lead == 0 && !pointer_counts_refresh &&
                   pointer_reset == SEGMENTS - 1);
      alive = 1'b1;
      failure = "";
      clear(0);
    endfunction

    function void clear(int edge_index);
      pending = '0;
      consumed = edge_index;
      pointer = pointer_reset;
      refresh = CONTROL_RESET[1];
      refresh_index = 0;
      refresh_pass = 0;
      sequence_number = 0;
      for (int j = 0; j < 8; j++) beat[j] = '0;
      slot_count = 0;
    endfunction

    // Copy the state, for a cell that may see either value of a control bit
    function packer twin();
      packer other;
      other = new(name, builder, lead, value_lead, pointer_counts_refresh, pointer_reset);
      other.alive = alive;
      other.refresh = refresh;
      other.failure = failure;
      other.pending = pending;
      other.consumed = consumed;
      other.pointer = pointer;
      other.refresh_index = refresh_index;
      other.refresh_pass = refresh_pass;
      other.sequence_number = sequence_number;
      other.beat = beat;
      other.slot_count = slot_count;
      return other;
    endfunction

    function int refresh_segment();
      return (refresh_index < SEGMENTS) ? refresh_index : (refresh_pass % SEGMENTS);
    endfunction

    // Refresh segment of a later cell, counting the next one as 0
    function int refresh_segment_ahead(int cells);
      int index;
      int pass;
      index = refresh_index;
      pass = refresh_pass;
      repeat (cells) begin
        index++;
        if (index == SEGMENTS + 1) begin
          index = 0;
          pass++;
        end
      end
      return (index < SEGMENTS) ? index : (pass % SEGMENTS);
    endfunction

    // Take the segments for a cell launched at this edge on a ready link
    function void predict(int launch);
      logic [1023:0] bitmap;
      int segment [3];
      bit used [3];
      int slots;
      int filled;
      int last_taken;
      bit refresh_was_pending;
      for (int x = consumed + 1; x <= launch - lead; x++) pending |= builder.sent[history_slot(x)];
      if (launch - lead > consumed) consumed = launch - lead;
      bitmap = builder.view[history_slot(launch - lead + value_lead)];
      for (int i = 0; i < 3; i++) begin
        segment[i] = 0;
        used[i] = 1'b0;
      end

      // refresh slot
      slots = 3;
      refresh_was_pending = 1'b0;
      if (refresh) begin
        int refresh_choice;
        refresh_choice = refresh_segment();
        refresh_was_pending = pending[refresh_choice];
        segment[2] = refresh_choice;
        used[2] = 1'b1;
        pending[refresh_choice] = 1'b0;
        slots = 2;
        refresh_index++;
        if (refresh_index == SEGMENTS + 1) begin
          refresh_index = 0;
          refresh_pass++;
        end
      end

      // pending slots in round-robin order
      filled = 0;
      last_taken = -1;
      for (int k = 1; k <= SEGMENTS && filled < slots; k++) begin
        int candidate;
        candidate = (pointer + k) % SEGMENTS;
        if (pending[candidate]) begin
          segment[filled] = candidate;
          used[filled] = 1'b1;
          pending[candidate] = 1'b0;
          filled++;
          last_taken = candidate;
        end
      end
      if (pointer_counts_refresh && refresh_was_pending) pointer = segment[2];
      else if (last_taken >= 0) pointer = last_taken;

      // beats
      slot_count = used[0] + used[1] + used[2];
      beat[0] = {4'h1, sequence_number[3:0], slot_count[1:0], segment[0][3:0], segment[1][3:0], segment[2][3:0],
                 used[0], used[1], used[2], 7'h0};
      for (int i = 0; i < 3; i++) begin
        logic [63:0] value;
        value = used[i] ? bitmap[64*segment[i] +: 64] : 64'h0;
        beat[1 + 2*i] = value[31:0];
        beat[2 + 2*i] = value[63:32];
      end
      beat[7] = '0;
      sequence_number++;
    endfunction

    // The summary comes from the same bitmap as the slots
    function void observe_summary(int launch, logic [7:0] observed);
      logic [7:0] expected;
      expected = builder.summary[history_slot(launch - lead + value_lead)];
      if (expected !== observed) begin
        string fits;
        fits = "";
        for (int offset = -SUMMARY_EARLY; offset <= SUMMARY_LATE; offset++) begin
          if (builder.summary[history_slot(launch + offset)] == observed) fits = {fits, $sformatf(" %0d", offset)};
        end
        if (fits == "") fits = " none";
        alive = 1'b0;
        failure = $sformatf("summary %02h, expected %02h from the bitmap at the cell boundary (%0d edges before beat 0); bitmaps that fit, in edges from beat 0:%s",
                            observed, expected, lead - value_lead, fits);
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Mask table with age bounds, and the age tick schedule of each tile
  // ---------------------------------------------------------------------------

  class mask_table;
    byte age_low [TILES][GROUPS][LINKS];
    byte age_high [TILES][GROUPS][LINKS];
    int touched [TILES][GROUPS][LINKS];
    int interval;
    bit scheduled [TILES];
    int base_low [TILES];
    int base_high [TILES];
    int applied [TILES];
    int region_start;
    int region_end;

    function new();
      clear(0);
      interval = AGE_RESET;
    endfunction

    function void clear(int edge_index);
      for (int t = 0; t < TILES; t++) begin
        for (int g = 0; g < GROUPS; g++) begin
          for (int l = 0; l < LINKS; l++) begin
            age_low[t][g][l] = 0;
            age_high[t][g][l] = 0;
            touched[t][g][l] = edge_index;
          end
        end
        scheduled[t] = 1'b0;
        base_low[t] = 0;
        base_high[t] = 0;
        applied[t] = -1;
      end
      region_start = -1;
      region_end = -1;
    endfunction

    // Start the tick count over at this edge
    function void restart(int edge_index, int new_interval);
      interval = new_interval;
      for (int t = 0; t < TILES; t++) begin
        scheduled[t] = (interval != 0);
        base_low[t] = edge_index + interval - TICK_EARLY;
        base_high[t] = edge_index + interval + TICK_LATE;
        applied[t] = -1;
      end
    endfunction

    // Ticks are unknown from the start of an interval write until its new count is under way.
    function void open_region(int edge_index);
      if (region_start < 0 || region_end >= 0) begin
        region_start = edge_index;
        region_end = -1;
      end
    endfunction

    function void close_region(int request_edge, int acknowledge_edge, int new_interval);
      interval = new_interval;
      region_end = acknowledge_edge + new_interval + TICK_LATE;
      for (int t = 0; t < TILES; t++) begin
        scheduled[t] = (new_interval != 0);
        base_low[t] = request_edge + 1 + new_interval - TICK_EARLY;
        base_high[t] = acknowledge_edge + new_interval + TICK_LATE;
        applied[t] = 0;
      end
    endfunction

    function bit in_region(int edge_index);
      return region_start >= 0 && edge_index >= region_start && (region_end < 0 || edge_index <= region_end);
    endfunction

    function void beat(int tile, int group, int link, bit refresh, int edge_index);
      age_low[tile][group][link] = refresh ? 3 : 0;
      age_high[tile][group][link] = refresh ? 3 : 0;
      touched[tile][group][link] = edge_index;
    endfunction

    function int window_low(int tile, int k);
      return base_low[tile] + k * interval;
    endfunction

    function int window_high(int tile, int k);
      return base_high[tile] + k * interval;
    endfunction

    // Apply the ticks that are due by this edge, after the beats of the edge
    function void tick(int edge_index);
      if (region_start >= 0 && edge_index == region_end) begin
        for (int t = 0; t < TILES; t++)
          for (int g = 0; g < GROUPS; g++)
            for (int l = 0; l < LINKS; l++)
              if (touched[t][g][l] < edge_index && age_high[t][g][l] > 0) age_low[t][g][l] = 0;
        region_start = -1;
        region_end = -1;
      end
      if (in_region(edge_index)) return;
      for (int t = 0; t < TILES; t++) begin
        while (scheduled[t] && interval > 0 && window_high(t, applied[t] + 1) <= edge_index) begin
          int k;
          int low;
          int high;
          k = applied[t] + 1;
          low = window_low(t, k);
          high = window_high(t, k);
          for (int g = 0; g < GROUPS; g++) begin
            for (int l = 0; l < LINKS; l++) begin
              if (touched[t][g][l] < low) begin
                if (age_low[t][g][l] > 0) age_low[t][g][l]--;
                if (age_high[t][g][l] > 0) age_high[t][g][l]--;
              end else if (touched[t][g][l] < high) begin
                if (age_low[t][g][l] > 0) age_low[t][g][l]--;
              end
            end
          end
          applied[t] = k;
        end
      end
    endfunction

    function int active_windows(int tile, int edge_index, int since);
      int count;
      count = 0;
      if (!scheduled[tile] || interval == 0) return 0;
      for (int k = applied[tile] + 1; window_low(tile, k) <= edge_index; k++) begin
        if (window_high(tile, k) > edge_index && since < edge_index) count++;
      end
      return count;
    endfunction

    // 1 reachable, 0 unreachable, 2 not known
    function int reach(int tile, int group, int link, int edge_index);
      int low;
      low = age_low[tile][group][link];
      if (in_region(edge_index) && touched[tile][group][link] < edge_index) return (age_high[tile][group][link] > 0) ? 2 : 0;
      low -= active_windows(tile, edge_index, touched[tile][group][link]);
      if (low > 0) return 1;
      if (age_high[tile][group][link] == 0) return 0;
      return 2;
    endfunction

    // Take the tick phase from an edge at which a tick is known to have acted
    function string calibrate(int tile, int edge_index);
      for (int k = applied[tile] + 1; window_low(tile, k) <= edge_index; k++) begin
        if (window_high(tile, k) >= edge_index) begin
          base_low[tile] = edge_index - k * interval;
          base_high[tile] = base_low[tile];
          return "";
        end
      end
      return $sformatf("tile %0d: entry aged out at edge %0d, outside every tick window", tile, edge_index);
    endfunction

    // Narrow the tick window from an entry that only that tick can have removed
    function string observe(int tile, int group, int link, int edge_index, bit seen);
      int k;
      int count;
      if (in_region(edge_index)) return "";
      if (age_low[tile][group][link] != 1 || age_high[tile][group][link] != 1) return "";
      count = 0;
      k = -1;
      for (int i = applied[tile] + 1; window_low(tile, i) <= edge_index; i++) begin
        if (window_high(tile, i) > edge_index) begin
          count++;
          k = i;
        end
      end
      if (count != 1) return "";
      if (touched[tile][group][link] >= window_low(tile, k)) return "";
      if (seen) base_low[tile] = edge_index + 1 - k * interval;
      else base_high[tile] = edge_index - k * interval;
      if (base_low[tile] > base_high[tile])
        return $sformatf("tile %0d: age tick outside its window (entry group %0d link %0d seen %0d at edge %0d)",
                         tile, group, link, seen, edge_index);
      return "";
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Links
  // ---------------------------------------------------------------------------

  typedef struct {
    bit open;
    int kind;
    int next;
    logic [31:0] parity;
  } receive_link;

  typedef struct {
    bit valid;
    bit sop;
    logic [31:0] data;
    int cell_index;
    int beat;
    bit invalid;
    int started;
    int offered;
    int skipped;
    int invalidated;
  } transmit_link;

  // What a peer builds from the complete, check-passing cells it receives
  typedef struct {
    int count;
    logic [31:0] beats [8];
    logic [63:0] view [SEGMENTS];
    bit current [SEGMENTS];
    int stale_since [SEGMENTS];
    int bound;
    int ready_since;
    int received;
    int discarded;
  } peer_link;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    int request_edge;
    int acknowledge_edge;
    logic [31:0] read_data;
  } register_access;

  typedef struct {
    bit valid;
    logic [15:0] mask;
    logic [15:0] known;
    int tile;
    int group;
    int prio;
  } lookup_expectation;

  // ---------------------------------------------------------------------------
  // The chip as seen at its ports
  // ---------------------------------------------------------------------------

  class fcu_model;
    // records and progress
    port_record records [RING];
    int processed;
    bit started;
    int errors;
    int error_limit;
    int checks;
    int unjudged;

    // reset epochs
    int exit_edge;

    // depth compare
    logic [127:0] levels [TILES];
    logic [127:0] next_levels [TILES];
    int depth_register [CHIP_QUEUES];
    register_file registers;
    register_file register_history [HISTORY];

    // threshold write in flight
    bit threshold_active;
    bit threshold_applied;
    int threshold_index;
    logic [9:0] threshold_value;
    int threshold_request;
    int threshold_acknowledge;
    bit probe_set;
    int probe_port;
    int probe_link;
    int probe_queue;
    int threshold_switch_edge;
    bit threshold_ambiguous;

    // control write in flight
    bit control_active;
    logic [1:0] control_value;
    int control_request;
    int control_earliest;
    int control_acknowledge;
    bit broadcast_on;
    bit refresh_on;
    string control_note;

    // interval write in flight
    bit age_active;
    logic [15:0] age_value;
    int age_request;
    int age_acknowledge;

    // receive side
    receive_link receivers [CHIP_LINKS];
    logic [7:0] peer_summary [CHIP_LINKS];
    mask_table reachability;
    lookup_expectation expected [RING][CHIP_PORTS];

    // top and stream
    status_builder builders [4];
    packer packers [$];
    packer alive_packers [$];
    bit builder_used [4];
    bit stream_lost;
    int phase_edge;
    int open_cell;
    int open_launch;
    int newest_cell;
    int newest_launch;
    logic [31:0] stream_beats [8];
    logic [31:0] store_beat [2][8];
    int store_tag [2][8];
    int cells_total;
    int segments_total;
    int cell_history [HISTORY];
    int segment_history [HISTORY];

    // transmit side
    transmit_link transmitters [CHIP_LINKS];
    peer_link peers [CHIP_LINKS];
    int peer_hold_until;
    int drops_total [TILES];
    int errors_total [TILES];
    int drop_history [HISTORY][TILES];
    int error_history [HISTORY][TILES];

    // register accesses waiting for their check
    register_access reads [$];

    function new();
      error_limit = 40;
      errors = 0;
      checks = 0;
      unjudged = 0;
      processed = 0;
      started = 1'b0;
      exit_edge = -1;
      control_note = "";
      reachability = new();
      for (int i = 0; i < 4; i++) builders[i] = new(i);
      add_packers();
      refresh_alive();
      for (int l = 0; l < CHIP_LINKS; l++) begin
        transmitters[l].offered = 0;
        transmitters[l].skipped = 0;
        transmitters[l].invalidated = 0;
        peers[l].bound = PEER_BOUND;
      end
      peer_hold_until = 0;
      threshold_active = 1'b0;
      control_active = 1'b0;
      age_active = 1'b0;
      probe_set = 1'b0;
      threshold_switch_edge = -1;
      for (int i = 0; i < HISTORY; i++) begin
        cell_history[i] = 0;
        segment_history[i] = 0;
        register_history[i] = reset_registers();
        for (int t = 0; t < TILES; t++) begin
          drop_history[i][t] = 0;
          error_history[i][t] = 0;
        end
      end
      clear_core(0);
    endfunction

    function void report(int edge_index, string text);
      errors++;
      if (errors <= error_limit) $display("MISMATCH edge %0d: %s", edge_index, text);
      if (errors == error_limit) $display("MISMATCH further mismatches are counted but not printed");
    endfunction

    // -------------------------------------------------------------------------
    // Recording
    // -------------------------------------------------------------------------

    function void record(int edge_index, port_record value);
      records[ring_slot(edge_index)] = value;
    endfunction

    function bit reset_at(int edge_index);
      if (edge_index - 5 < 1) return 1'b0;
      return records[ring_slot(edge_index - 5)].rst_n === 1'b0;
    endfunction

    function void clear_core(int edge_index);
      for (int t = 0; t < TILES; t++) begin
        levels[t] = '0;
        next_levels[t] = '0;
      end
      for (int q = 0; q < CHIP_QUEUES; q++) depth_register[q] = 0;
      registers = reset_registers();
      broadcast_on = 1'b1;
      refresh_on = 1'b1;
      for (int l = 0; l < CHIP_LINKS; l++) begin
        receivers[l].open = 1'b0;
        receivers[l].kind = 0;
        receivers[l].next = 0;
        receivers[l].parity = '0;
        transmitters[l].valid = 1'b0;
        transmitters[l].sop = 1'b0;
        transmitters[l].data = '0;
        transmitters[l].cell_index = -1;
        transmitters[l].beat = 0;
        transmitters[l].invalid = 1'b0;
        transmitters[l].started = -1;
        peers[l].count = 0;
        for (int s = 0; s < SEGMENTS; s++) begin
          peers[l].view[s] = '0;
          peers[l].current[s] = 1'b1;
          peers[l].stale_since[s] = edge_index;
        end
        peers[l].ready_since = edge_index;
        peers[l].received = 0;
        peers[l].discarded = 0;
        peer_summary[l] = '0;
      end
      reachability.clear(edge_index);
      reachability.interval = AGE_RESET;
      foreach (builders[i]) builders[i].clear(edge_index);
      merge_twins();
      foreach (packers[i]) packers[i].clear(edge_index);
      refresh_alive();
      phase_edge = -1;
      open_cell = -1;
      open_launch = -1;
      newest_cell = -1;
      newest_launch = -1;
      for (int h = 0; h < 2; h++)
        for (int j = 0; j < 8; j++) begin
          store_beat[h][j] = '0;
          store_tag[h][j] = -1;
        end
      cells_total = 0;
      segments_total = 0;
      for (int t = 0; t < TILES; t++) begin
        drops_total[t] = 0;
        errors_total[t] = 0;
      end
      for (int r = 0; r < RING; r++)
        for (int p = 0; p < CHIP_PORTS; p++) expected[r][p].valid = 1'b0;
      peer_hold_until = edge_index + 400;
    endfunction

    // -------------------------------------------------------------------------
    // Register accesses, as the requester saw them
    // -------------------------------------------------------------------------

    function void access_requested(register_access access);
      if (!access.write) return;
      if (access.address == ADDRESS_CONTROL) begin
        control_active = 1'b1;
        control_value = access.data[1:0];
        control_request = access.request_edge;
        control_earliest = access.request_edge + EXECUTE_EARLIEST;
        control_acknowledge = -1;
      end else if (access.address == ADDRESS_AGE) begin
        age_active = 1'b1;
        age_value = access.data[15:0];
        age_request = access.request_edge;
        age_acknowledge = -1;
      end else if (access.address >= ADDRESS_THRESHOLD && access.address < ADDRESS_THRESHOLD + 64 && access.address[1:0] == 0) begin
        threshold_active = 1'b1;
        threshold_applied = 1'b0;
        threshold_index = (access.address - ADDRESS_THRESHOLD) / 4;
        threshold_value = access.data[9:0];
        threshold_request = access.request_edge;
        threshold_acknowledge = -1;
        threshold_ambiguous = 1'b0;
      end
    endfunction

    function void access_acknowledged(register_access access);
      if (access.write) begin
        if (access.address == ADDRESS_CONTROL && control_active) control_acknowledge = access.acknowledge_edge;
        if (access.address == ADDRESS_AGE && age_active) age_acknowledge = access.acknowledge_edge;
        if (threshold_active && access.address == ADDRESS_THRESHOLD + 4 * threshold_index)
          threshold_acknowledge = access.acknowledge_edge;
      end else begin
        reads.push_back(access);
      end
    endfunction

    // A write whose request was dropped unanswered may or may not have been executed.
    function void access_abandoned(register_access access, int edge_index);
      if (access.address == ADDRESS_CONTROL && control_active) control_acknowledge = edge_index;
      if (access.address == ADDRESS_AGE && age_active) age_acknowledge = edge_index;
      if (threshold_active && access.address == ADDRESS_THRESHOLD + 4 * threshold_index) threshold_acknowledge = edge_index;
    endfunction

    function void set_threshold_probe(int port, int link, int queue);
      probe_set = 1'b1;
      probe_port = port;
      probe_link = link;
      probe_queue = queue;
    endfunction

    function void clear_threshold_probe();
      probe_set = 1'b0;
    endfunction

    function int threshold(int index);
      return registers.thresholds[10*index +: 10];
    endfunction

    // -------------------------------------------------------------------------
    // One edge, LAG edges behind the ports
    // -------------------------------------------------------------------------

    function void step(int x);
      port_record now;
      if (x < 6) return;
      now = records[ring_slot(x)];
      processed = x;
      if (reset_at(x)) begin
        step_reset(x, now);
        return;
      end
      if (!started) return;
      if (reset_at(x - 1)) resume(x);

      step_registers(x);
      step_builders(x);
      step_levels(x);
      step_receive(x);
      reachability.tick(x);
      step_lookups(x, now);
      step_stream(x, now);
      step_transmit(x, now);
      step_peers(x, now);
      step_reads(x);
      step_history(x, now);
    endfunction

    // An access acknowledged before the reset ended was executed before it and is wiped; one still
    // waiting is executed after it.
    function void resume(int x);
      exit_edge = x;
      phase_edge = x + FIRST_LAUNCH;
      reachability.restart(x, registers.age);
      peer_hold_until = x + 400;
      if (threshold_active) begin
        if (threshold_acknowledge >= 0 && threshold_acknowledge < x) threshold_active = 1'b0;
        else threshold_request = x - 1;
      end
      if (control_active) begin
        if (control_acknowledge >= 0 && control_acknowledge < x) control_active = 1'b0;
        else if (control_earliest < x) control_earliest = x;
      end
      if (age_active) begin
        if (age_acknowledge >= 0 && age_acknowledge < x) age_active = 1'b0;
        else age_request = x - 1;
      end
    endfunction

    function void step_reset(int x, port_record now);
      started = 1'b1;
      clear_core(x);
      register_history[history_slot(x)] = registers;
      threshold_applied = 1'b0;
      for (int l = 0; l < CHIP_LINKS; l++) begin
        if (now.tx_valid[l] !== 1'b0) begin
          report(x, $sformatf("link %0d: tx_valid is %b in reset", l, now.tx_valid[l]));
          break;
        end
      end
      for (int p = 0; p < CHIP_PORTS; p++) begin
        if (now.response_valid[p] !== 1'b0) begin
          report(x, $sformatf("lookup port %0d: lk_rsp_valid is %b in reset", p, now.response_valid[p]));
          break;
        end
      end
      step_history(x, now);
      checks++;
    endfunction

    // -------------------------------------------------------------------------
    // Register effects with an edge the specification leaves inside a window
    // -------------------------------------------------------------------------

    function void step_registers(int x);
      // control bits
      if (control_active && control_acknowledge >= 0 && x >= control_acknowledge - EXECUTE_LATEST) begin
        registers.control = control_value;
      end

      // age interval
      if (age_active) begin
        if (x >= age_request + 1) reachability.open_region(age_request + 1);
        if (age_acknowledge >= 0 && x >= age_acknowledge) begin
          registers.age = age_value;
          reachability.close_region(age_request, age_acknowledge, age_value);
          age_active = 1'b0;
        end
      end
      register_history[history_slot(x)] = registers;
    endfunction

    // -------------------------------------------------------------------------
    // Status builders see the levels registered at the edge before
    // -------------------------------------------------------------------------

    function void step_builders(int x);
      foreach (builders[i]) if (builder_used[i]) builders[i].step(x, levels);
    endfunction

    // -------------------------------------------------------------------------
    // Depth compare
    // -------------------------------------------------------------------------

    function void compute_levels(register_file file, ref logic [127:0] result [TILES]);
      for (int t = 0; t < TILES; t++) begin
        for (int q = 0; q < QUEUES; q++) begin
          int prio;
          int depth;
          prio = q % 4;
          depth = depth_register[64*t + q];
          result[t][2*q] = next_level(depth, file.thresholds[10*(4*prio + 0) +: 10], file.thresholds[10*(4*prio + 1) +: 10],
                                      levels[t][2*q]);
          result[t][2*q+1] = next_level(depth, file.thresholds[10*(4*prio + 2) +: 10], file.thresholds[10*(4*prio + 3) +: 10],
                                        levels[t][2*q+1]);
        end
      end
    endfunction

    function void step_levels(int x);
      port_record sampled;
      register_file older;
      register_file newer;
      logic [127:0] with_old [TILES];
      logic [127:0] with_new [TILES];
      bit use_new;

      // depths sampled at the edge before
      sampled = records[ring_slot(x - 1)];
      for (int q = 0; q < CHIP_QUEUES; q++) depth_register[q] = reset_at(x - 1) ? 0 : sampled.depth[10*q +: 10];

      older = registers;
      use_new = 1'b0;
      if (threshold_active && !threshold_applied && x - 1 >= threshold_request + 1) begin
        newer = registers;
        newer.thresholds[10*threshold_index +: 10] = threshold_value;
        compute_levels(older, with_old);
        compute_levels(newer, with_new);
        if (probe_set && threshold_index % 4 >= 2) begin
          int tile;
          int bit_index;
          tile = probe_queue / QUEUES;
          bit_index = 2 * (probe_queue % QUEUES) + 1;
          if (with_old[tile][bit_index] != with_new[tile][bit_index]) begin
            port_record later;
            later = records[ring_slot(x + 2)];
            if (later.response_valid[probe_port] === 1'b1) begin
              bit congested;
              congested = !later.response_mask[16*probe_port + probe_link];
              if (congested == with_new[tile][bit_index]) use_new = 1'b1;
            end
          end
        end else if (!threshold_ambiguous) begin
          for (int t = 0; t < TILES; t++) begin
            if (with_old[t] != with_new[t]) begin
              report(x, $sformatf("testbench: depths of tile %0d fall between old and new value of threshold %0d during its write",
                                  t, threshold_index));
              threshold_ambiguous = 1'b1;
              break;
            end
          end
        end
        if (!use_new && threshold_acknowledge >= 0 && x - 1 >= threshold_acknowledge) begin
          if (probe_set && threshold_index % 4 >= 2)
            report(x, $sformatf("threshold %0d write not in effect at the edge of its acknowledge", threshold_index));
          use_new = 1'b1;
        end
        if (use_new) begin
          registers = newer;
          threshold_applied = 1'b1;
          threshold_active = 1'b0;
          threshold_switch_edge = x - 1;
          register_history[history_slot(x - 1)] = registers;
          register_history[history_slot(x)] = registers;
        end
      end
      compute_levels(registers, next_levels);
      for (int t = 0; t < TILES; t++) levels[t] = next_levels[t];
    endfunction

    // -------------------------------------------------------------------------
    // Receive framing, reachability and peer summaries (beats sampled two edges back)
    // -------------------------------------------------------------------------

    function void step_receive(int x);
      port_record sampled;
      if (reset_at(x - 2) || reset_at(x - 1)) return;
      sampled = records[ring_slot(x - 2)];
      for (int l = 0; l < CHIP_LINKS; l++) begin
        logic [31:0] data;
        bit event_seen;
        if (sampled.rx_valid[l] !== 1'b1) continue;
        data = sampled.rx_data[32*l +: 32];
        event_seen = 1'b0;
        if (sampled.rx_sop[l] === 1'b1) begin
          if (receivers[l].open) event_seen = 1'b1;
          receivers[l].open = 1'b1;
          receivers[l].kind = data[31:28];
          receivers[l].next = 1;
          receivers[l].parity = data;
          if (receivers[l].kind != 1 && receivers[l].kind != 2) event_seen = 1'b1;
        end else if (!receivers[l].open) begin
          event_seen = 1'b1;
        end else begin
          int beat_index;
          beat_index = receivers[l].next;
          if (receivers[l].kind == 2) begin
            for (int i = 0; i < 8; i++) begin
              int group;
              logic [1:0] code;
              group = 8 * data[31:29] + i;
              code = data[2*i +: 2];
              if (group < GROUPS && (code == 2'b01 || code == 2'b10))
                reachability.beat(l / LINKS, group, l % LINKS, code == 2'b01, x);
            end
          end else if (receivers[l].kind == 1) begin
            if (beat_index < 7) begin
              receivers[l].parity ^= data;
            end else if (data[31:8] == check_field(receivers[l].parity, data[7:0])) begin
              peer_summary[l] = data[7:0];
            end else begin
              event_seen = 1'b1;
            end
          end
          receivers[l].next++;
          if (beat_index == 7) receivers[l].open = 1'b0;
        end
        if (event_seen) errors_total[l / LINKS]++;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Lookups: expectation from the state after the sampling edge, compared two edges later
    // -------------------------------------------------------------------------

    function void step_lookups(int x, port_record now);
      port_record later;
      later = records[ring_slot(x + 2)];
      for (int p = 0; p < CHIP_PORTS; p++) begin
        lookup_expectation item;
        item.valid = (now.lookup_valid[p] === 1'b1);
        item.mask = '0;
        item.known = '1;
        item.tile = p / PORTS;
        item.group = now.lookup_group[6*p +: 6];
        item.prio = now.lookup_prio[2*p +: 2];
        if (item.valid && item.group < GROUPS) begin
          for (int l = 0; l < LINKS; l++) begin
            int reachable;
            bit congested;
            congested = levels[item.tile][2*(4*l + item.prio) + 1] || peer_summary[LINKS*item.tile + l][2*item.prio + 1];
            reachable = reachability.reach(item.tile, item.group, l, x);
            if (congested || reachable == 0) begin
              item.mask[l] = 1'b0;
            end else if (reachable == 1) begin
              item.mask[l] = 1'b1;
            end else begin
              item.known[l] = 1'b0;
              unjudged++;
              if (later.response_valid[p] === 1'b1) begin
                string problem;
                problem = reachability.observe(item.tile, item.group, l, x, later.response_mask[16*p + l]);
                if (problem != "") report(x, problem);
              end
            end
          end
        end
        expected[ring_slot(x)][p] = item;
      end

      // responses registered at this edge
      for (int p = 0; p < CHIP_PORTS; p++) begin
        lookup_expectation item;
        logic [15:0] mask;
        item = reset_at(x - 2) ? '{valid: 1'b0, default: 0} : expected[ring_slot(x - 2)][p];
        checks++;
        if (now.response_valid[p] !== item.valid) begin
          report(x, $sformatf("lookup port %0d: lk_rsp_valid %b, expected %b", p, now.response_valid[p], item.valid));
          continue;
        end
        if (!item.valid) continue;
        mask = now.response_mask[16*p +: 16];
        if (((mask ^ item.mask) & item.known) != 0 || $isunknown(mask))
          report(x, $sformatf("lookup port %0d (group %0d, priority %0d, sampled at edge %0d): mask %04h, expected %04h (checked bits %04h)",
                              p, item.group, item.prio, x - 2, mask, item.mask, item.known));
      end
    endfunction

    // -------------------------------------------------------------------------
    // The stream, as the reference link shows it
    // -------------------------------------------------------------------------

    // The reference reading and, for each point of the packing rules, the readings that change it
    function void add_packers();
      packer item;
      item = new("the interface's packing rules", builders[0], LEAD, 0, 1'b0, SEGMENTS - 1);
      packers.push_back(item);
      item = new("tie rule: segment 1 first after reset", builders[1], LEAD, 0, 1'b0, SEGMENTS - 1);
      packers.push_back(item);
      item = new("tie rule: segment 0 first after a cycle without a send", builders[2], LEAD, 0, 1'b0, SEGMENTS - 1);
      packers.push_back(item);
      item = new("tie rule: segment 1 first after a cycle without a send", builders[3], LEAD, 0, 1'b0, SEGMENTS - 1);
      packers.push_back(item);
      for (int lead = OTHER_LEAD_MIN; lead <= OTHER_LEAD_MAX; lead++) begin
        if (lead == LEAD) continue;
        item = new($sformatf("lead %0d: a segment sent at edge s goes in the first cell launched at s+%0d or later", lead, lead),
                   builders[0], lead, 0, 1'b0, SEGMENTS - 1);
        packers.push_back(item);
      end
      item = new("value lead 1: slot values one edge newer than the pending flags", builders[0], LEAD, 1, 1'b0, SEGMENTS - 1);
      packers.push_back(item);
      item = new("the refresh slot moves the round-robin pointer", builders[0], LEAD, 0, 1'b1, SEGMENTS - 1);
      packers.push_back(item);
      item = new("the search starts at segment 1 after reset", builders[0], LEAD, 0, 1'b0, 0);
      packers.push_back(item);
    endfunction

    // Keep the readings still alive, and the builders they use
    function void refresh_alive();
      packer kept [$];
      for (int i = 0; i < 4; i++) builder_used[i] = 1'b0;
      builder_used[0] = 1'b1;
      foreach (packers[i]) begin
        if (packers[i].alive) begin
          kept.push_back(packers[i]);
          builder_used[packers[i].builder.policy] = 1'b1;
        end
      end
      alive_packers = kept;
    endfunction

    // After a reset every copy of a reading has the same state again, so keep one of each.
    function void merge_twins();
      packer kept [$];
      foreach (packers[i]) begin
        bit found;
        found = 1'b0;
        foreach (kept[k]) begin
          if (kept[k].name == packers[i].name) begin
            found = 1'b1;
            if (!kept[k].alive && packers[i].alive) kept[k] = packers[i];
          end
        end
        if (!found) kept.push_back(packers[i]);
      end
      packers = kept;
    endfunction

    function bit reference_alive();
      foreach (alive_packers[i]) if (alive_packers[i].reference) return 1'b1;
      return 1'b0;
    endfunction

    // The reference packer, or a copy of it that is still alive
    function packer first_alive();
      foreach (alive_packers[i]) if (alive_packers[i].reference) return alive_packers[i];
      foreach (packers[i]) if (packers[i].reference) return packers[i];
      return packers[0];
    endfunction

    // Which value of CONTROL the boundary of a cell launched at edge x sees
    // The boundary is the edge x - BOUNDARY_TO_LAUNCH and sees the value after the edge before it. The write
    // executes no earlier than control_earliest and no later than EXECUTE_LATEST edges before reg_ack.
    // 0: the old value, 1: either, 2: the new value.
    function int control_phase(int x);
      int value_edge;
      value_edge = x - BOUNDARY_TO_LAUNCH - 1;
      if (!control_active) return 0;
      if (control_acknowledge >= 0 && value_edge >= control_acknowledge - EXECUTE_LATEST) return 2;
      if (value_edge >= control_earliest) return 1;
      return 0;
    endfunction

    // Decide whether the top starts a cell at this boundary
    function int decide_control(int x, bit present);
      int phase;
      phase = control_phase(x);
      control_note = "";
      if (phase == 1 && broadcast_on != control_value[0] && present == control_value[0]) broadcast_on = control_value[0];
      if (phase == 2) begin
        if (present != control_value[0])
          report(x, $sformatf("CONTROL write %b acknowledged at edge %0d executed by edge %0d, but the cell boundary at edge %0d still sees broadcast enable %b",
                              control_value, control_acknowledge, control_acknowledge - EXECUTE_LATEST, x - BOUNDARY_TO_LAUNCH,
                              !control_value[0]));
        control_note = $sformatf(" (first cell that must see CONTROL %b, acknowledged at edge %0d)", control_value,
                                 control_acknowledge);
        broadcast_on = control_value[0];
        refresh_on = control_value[1];
        registers.control = control_value;
        control_active = 1'b0;
      end else if (phase == 0 && control_active && broadcast_on != control_value[0] && present == control_value[0]) begin
        report(x, $sformatf("the cell boundary at edge %0d already sees broadcast enable %b of the CONTROL write requested at edge %0d, which executes at edge %0d at the earliest",
                            x - BOUNDARY_TO_LAUNCH, control_value[0], control_request, control_earliest));
        broadcast_on = present;
      end
      if (!broadcast_on || !refresh_on || control_active) peer_hold_until = x + 400;
      return phase;
    endfunction

    // Predict the cell launched at this edge, in both ways while the refresh bit may be changing
    function void predict_cell(int x, int phase);
      packer alive_now [$];
      alive_now = alive_packers;
      foreach (alive_now[i]) begin
        packer item;
        item = alive_now[i];
        if (phase == 2) begin
          item.refresh = control_value[1];
        end else if (phase == 1 && item.refresh != control_value[1]) begin
          packer other;
          other = item.twin();
          other.refresh = control_value[1];
          other.predict(x);
          packers.push_back(other);
        end
        item.predict(x);
      end
      refresh_alive();
    endfunction

    function void step_stream(int x, port_record now);
      logic reference_valid;
      logic reference_sop;
      logic [31:0] data;
      bit boundary;
      reference_valid = now.tx_valid[REFERENCE_LINK];
      reference_sop = now.tx_sop[REFERENCE_LINK];
      data = now.tx_data[32*REFERENCE_LINK +: 32];

      // cell boundaries, every eight edges from the first launch after reset
      boundary = phase_edge >= 0 && x >= phase_edge && (x - phase_edge) % 8 == 0 && open_cell < 0;
      if (boundary) begin
        bit present;
        int phase;
        present = (reference_valid === 1'b1 && reference_sop === 1'b1);
        phase = decide_control(x, present);
        if (present != broadcast_on) begin
          if (present) report(x, "a cell started while broadcast is off");
          else if (x == phase_edge) report(x, $sformatf("no beat 0 at edge %0d, %0d edges after reset, where the first cell after reset starts",
                                                       x, FIRST_LAUNCH));
          else report(x, "no cell started at a cell boundary while broadcast is on");
        end
        if (present) begin
          open_cell = (x - phase_edge) / 8;
          open_launch = x;
          newest_cell = open_cell;
          newest_launch = x;
          cells_total++;
          predict_cell(x, phase);
        end else if (phase == 2) begin
          foreach (alive_packers[i]) alive_packers[i].refresh = control_value[1];
        end
      end

      // beats of the open cell
      if (open_cell >= 0) begin
        int j;
        j = x - open_launch;
        checks++;
        if (reference_valid !== 1'b1 || reference_sop !== (j == 0)) begin
          report(x, $sformatf("reference link: beat %0d of the cell launched at edge %0d: valid %b sop %b", j, open_launch,
                              reference_valid, reference_sop));
        end
        stream_beats[j] = data;
        if (!stream_lost) check_stream_beat(x, j, data);
        store_beat[open_cell % 2][j] = data;
        store_tag[open_cell % 2][j] = open_cell;
        if (j == 0) segments_total += data[23:22];
        if (j == 7) open_cell = -1;
      end else if (!boundary && reference_valid !== 1'b0) begin
        if (phase_edge >= 0 && x < phase_edge)
          report(x, $sformatf("reference link: tx_valid %b before edge %0d, where the first cell after reset starts", reference_valid, phase_edge));
        else
          report(x, $sformatf("reference link: tx_valid %b between cells", reference_valid));
      end
    endfunction

    // Judge the beat by the reference reading alone, and name the other readings that would fit
    function void check_stream_beat(int x, int j, logic [31:0] data);
      packer reference;
      reference = first_alive();
      if (j < 7) begin
        foreach (alive_packers[i]) begin
          if (alive_packers[i].beat[j] !== data) begin
            alive_packers[i].alive = 1'b0;
            alive_packers[i].failure = $sformatf("beat %0d: %08h, expected %08h", j, data, alive_packers[i].beat[j]);
          end
        end
      end else begin
        logic [31:0] parity;
        parity = '0;
        for (int i = 0; i < 7; i++) parity ^= stream_beats[i];
        if (data[31:8] !== check_field(parity, data[7:0]))
          report(x, $sformatf("flow-status cell launched at edge %0d: check %06h, expected %06h", open_launch, data[31:8],
                              check_field(parity, data[7:0])));
        foreach (alive_packers[i]) alive_packers[i].observe_summary(open_launch, data[7:0]);
      end
      refresh_alive();
      if (!reference_alive()) begin
        string others;
        others = "";
        foreach (alive_packers[i]) others = {others, (others == "") ? "" : "; ", alive_packers[i].name};
        if (others == "") others = "none of the readings that change one point";
        stream_lost = 1'b1;
        report(x, $sformatf("flow-status cell launched at edge %0d contradicts the interface's packing rules, %s%s", open_launch,
                            reference.failure, control_note));
        if (control_active)
          $display("MISMATCH   a CONTROL write %b requested at edge %0d is in flight", control_value, control_request);
        $display("MISMATCH   the cell fits instead: %s", others);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Every link at its own position in the store
    // -------------------------------------------------------------------------

    function void step_transmit(int x, port_record now);
      for (int l = 0; l < CHIP_LINKS; l++) begin
        bit ready;
        bit transfer;
        bit boundary;
        ready = (now.tx_ready[l] === 1'b1);
        transfer = transmitters[l].valid && ready;
        boundary = !transmitters[l].valid || (transfer && transmitters[l].beat == 7);
        if (boundary) begin
          if (newest_cell >= 0 && newest_cell > transmitters[l].started && x >= newest_launch && x <= newest_launch + 4) begin
            transmitters[l].valid = 1'b1;
            transmitters[l].sop = 1'b1;
            transmitters[l].cell_index = newest_cell;
            transmitters[l].beat = 0;
            transmitters[l].invalid = 1'b0;
            transmitters[l].started = newest_cell;
            transmitters[l].data = store_beat[newest_cell % 2][0];
            transmitters[l].offered++;
          end else begin
            transmitters[l].valid = 1'b0;
            transmitters[l].sop = 1'b0;
          end
        end else if (transfer) begin
          transmitters[l].beat++;
          transmitters[l].sop = 1'b0;
          transmitters[l].data = store_beat[transmitters[l].cell_index % 2][transmitters[l].beat];
          if (store_tag[transmitters[l].cell_index % 2][transmitters[l].beat] != transmitters[l].cell_index && !transmitters[l].invalid) begin
            transmitters[l].invalid = 1'b1;
            transmitters[l].invalidated++;
            drops_total[l / LINKS]++;
          end
          if (transmitters[l].beat == 7 && transmitters[l].invalid) transmitters[l].data[31:8] = ~transmitters[l].data[31:8];
        end

        // cells this link did not start in time
        if (newest_cell >= 0 && x == newest_launch + 4 && transmitters[l].started < newest_cell) begin
          transmitters[l].skipped++;
          drops_total[l / LINKS]++;
        end

        checks++;
        if (now.tx_valid[l] !== transmitters[l].valid) begin
          report(x, $sformatf("link %0d: tx_valid %b, expected %b (cell %0d beat %0d)", l, now.tx_valid[l], transmitters[l].valid, transmitters[l].cell_index,
                              transmitters[l].beat));
        end else if (transmitters[l].valid) begin
          if (now.tx_sop[l] !== transmitters[l].sop || now.tx_data[32*l +: 32] !== transmitters[l].data)
            report(x, $sformatf("link %0d: cell %0d beat %0d: sop %b data %08h, expected sop %b data %08h", l, transmitters[l].cell_index,
                                transmitters[l].beat, now.tx_sop[l], now.tx_data[32*l +: 32], transmitters[l].sop, transmitters[l].data));
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Peers: apply complete, check-passing cells and watch how stale they are
    // -------------------------------------------------------------------------

    function logic [1023:0] true_bitmap(int x);
      return first_alive().builder.view[history_slot(x)];
    endfunction

    function void step_peers(int x, port_record now);
      port_record previous_edge;
      logic [15:0] changed;
      logic [1023:0] bitmap;
      logic [1023:0] previous;
      status_builder builder;
      builder = first_alive().builder;
      bitmap = builder.view[history_slot(x)];
      previous = builder.view[history_slot(x - 1)];
      previous_edge = records[ring_slot(x - 1)];
      changed = '0;
      for (int s = 0; s < SEGMENTS; s++) changed[s] = bitmap[64*s +: 64] != previous[64*s +: 64];
      for (int l = 0; l < CHIP_LINKS; l++) begin
        if (now.tx_ready[l] !== 1'b1) peers[l].ready_since = x + 1;

        // segments that changed at this edge
        if (changed != 0) begin
          for (int s = 0; s < SEGMENTS; s++) begin
            if (changed[s]) begin
              if (peers[l].view[s] == bitmap[64*s +: 64]) begin
                peers[l].current[s] = 1'b1;
              end else if (peers[l].current[s]) begin
                peers[l].current[s] = 1'b0;
                peers[l].stale_since[s] = x;
              end
            end
          end
        end

        // beat taken in the cycle ending at this edge
        if (previous_edge.tx_valid[l] === 1'b1 && now.tx_ready[l] === 1'b1) begin
          logic [31:0] data;
          data = previous_edge.tx_data[32*l +: 32];
          if (previous_edge.tx_sop[l] === 1'b1) peers[l].count = 0;
          if (peers[l].count < 8) begin
            peers[l].beats[peers[l].count] = data;
            peers[l].count++;
          end
          if (peers[l].count == 8) begin
            logic [31:0] parity;
            parity = '0;
            for (int i = 0; i < 7; i++) parity ^= peers[l].beats[i];
            if (peers[l].beats[0][31:28] == 4'h1 && peers[l].beats[7][31:8] == check_field(parity, peers[l].beats[7][7:0])) begin
              peers[l].received++;
              for (int slot = 0; slot < 3; slot++) begin
                if (peers[l].beats[0][9 - slot]) begin
                  int s;
                  logic [63:0] value;
                  s = peers[l].beats[0][21 - 4*slot -: 4];
                  value = {peers[l].beats[2 + 2*slot], peers[l].beats[1 + 2*slot]};
                  peers[l].view[s] = value;
                  if (value == bitmap[64*s +: 64]) begin
                    peers[l].current[s] = 1'b1;
                  end else begin
                    peers[l].current[s] = 1'b0;
                    peers[l].stale_since[s] = x;
                    for (int back = 1; back < HISTORY - 8; back++) begin
                      if (builder.view[history_slot(x - back)][64*s +: 64] == value) begin
                        peers[l].stale_since[s] = x - back + 1;
                        break;
                      end
                    end
                  end
                end
              end
            end else begin
              peers[l].discarded++;
            end
            peers[l].count = 9;
          end
        end

        // staleness on links that have been ready long enough, looked at every eighth edge
        if (peers[l].bound > 0 && x > peer_hold_until && x % 8 == 0) begin
          for (int s = 0; s < SEGMENTS; s++) begin
            int since;
            since = peers[l].stale_since[s];
            if (peers[l].ready_since > since) since = peers[l].ready_since;
            if (!peers[l].current[s] && x - since > peers[l].bound + 8) begin
              report(x, $sformatf("link %0d: the peer's segment %0d has been stale since edge %0d (bound %0d edges)", l, s,
                                  peers[l].stale_since[s], peers[l].bound));
              peers[l].current[s] = 1'b1;
            end
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Register reads, checked once the model has passed their window
    // -------------------------------------------------------------------------

    function void value_range(int low_edge, int high_edge, int kind, int tile, output longint low, output longint high);
      low = 64'h7fffffffffffffff;
      high = -1;
      for (int y = low_edge; y <= high_edge; y++) begin
        longint value;
        case (kind)
          0: value = cell_history[history_slot(y)];
          1: value = segment_history[history_slot(y)];
          2: value = drop_history[history_slot(y)][tile];
          default: value = error_history[history_slot(y)][tile];
        endcase
        if (value < low) low = value;
        if (value > high) high = value;
      end
    endfunction

    function void step_reads(int x);
      while (reads.size() > 0 && x >= reads[0].acknowledge_edge + CELL_COUNT_SLACK + 1) begin
        register_access access;
        logic [15:0] address;
        logic [31:0] value;
        int first;
        int last;
        bit matched;
        string expectation;
        access = reads.pop_front();
        address = access.address;
        value = access.read_data;
        first = access.request_edge + 1;
        last = access.acknowledge_edge;
        matched = 1'b0;
        expectation = "";
        checks++;
        if (address[1:0] != 0) begin
          matched = (value == 0);
          expectation = "0 (misaligned)";
        end else if (address == ADDRESS_ID) begin
          logic [31:0] id;
          id = {16'h4643, 8'(GROUPS), 8'h01};
          matched = (value == id);
          expectation = $sformatf("%08h", id);
        end else if (address == ADDRESS_CONTROL || address == ADDRESS_AGE ||
                     (address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + 64)) begin
          expectation = "no value, since the access executes outside its window";
          for (int y = access.request_edge + EXECUTE_EARLIEST - 1; y <= last - EXECUTE_LATEST - 1; y++) begin
            register_file file;
            logic [31:0] candidate;
            file = register_history[history_slot(y)];
            if (address == ADDRESS_CONTROL) candidate = {30'h0, file.control};
            else if (address == ADDRESS_AGE) candidate = {16'h0, file.age};
            else candidate = {22'h0, file.thresholds[10*((address - ADDRESS_THRESHOLD) / 4) +: 10]};
            if (candidate == value) matched = 1'b1;
            if (y == last - EXECUTE_LATEST - 1) expectation = $sformatf("%08h", candidate);
          end
        end else if (address == ADDRESS_CELLS || address == ADDRESS_SEGMENTS) begin
          longint low;
          longint high;
          value_range(first - CELL_COUNT_SLACK, last + CELL_COUNT_SLACK, address == ADDRESS_CELLS ? 0 : 1, 0, low, high);
          matched = (value >= low && value <= high);
          expectation = $sformatf("%0d to %0d", low, high);
        end else if (address >= ADDRESS_DROPS && address < ADDRESS_DROPS + 32) begin
          longint low;
          longint high;
          value_range(first - COUNTER_LATENCY, last, 2, (address - ADDRESS_DROPS) / 4, low, high);
          matched = (value >= low && value <= high);
          expectation = $sformatf("%0d to %0d", low, high);
        end else if (address >= ADDRESS_ERRORS && address < ADDRESS_ERRORS + 32) begin
          longint low;
          longint high;
          value_range(first - COUNTER_LATENCY, last, 3, (address - ADDRESS_ERRORS) / 4, low, high);
          matched = (value >= low && value <= high);
          expectation = $sformatf("%0d to %0d", low, high);
        end else if (address >= ADDRESS_BITMAP && address < ADDRESS_BITMAP + 128) begin
          int word;
          int oldest;
          int newest;
          word = (address - ADDRESS_BITMAP) / 4;
          oldest = access.request_edge + EXECUTE_EARLIEST - BITMAP_LAG;
          newest = last - EXECUTE_LATEST - BITMAP_LAG;
          for (int y = oldest; y <= newest; y++)
            if (builders[0].view[history_slot(y)][32*word +: 32] == value) matched = 1'b1;
          expectation = $sformatf("%08h, or the word with the segments sent by any edge from %0d to %0d",
                                  builders[0].view[history_slot(newest)][32*word +: 32], oldest, newest);
        end else begin
          matched = (value == 0);
          expectation = "0 (unmapped)";
        end
        if (!matched)
          report(x, $sformatf("register read %04h (request sampled at edge %0d, acknowledged after edge %0d): %08h, expected %s",
                              address, access.request_edge, last, value, expectation));
      end
    endfunction

    function void step_history(int x, port_record now);
      cell_history[history_slot(x)] = cells_total;
      segment_history[history_slot(x)] = segments_total;
      for (int t = 0; t < TILES; t++) begin
        drop_history[history_slot(x)][t] = drops_total[t];
        error_history[history_slot(x)][t] = errors_total[t];
      end
    endfunction

    // -------------------------------------------------------------------------
    // Summaries for the testbench
    // -------------------------------------------------------------------------

    function int drops_of(int tile);
      return drops_total[tile];
    endfunction

    function int errors_of(int tile);
      return errors_total[tile];
    endfunction

    function string packing_reading();
      string others;
      int count;
      others = "";
      count = 0;
      foreach (alive_packers[i]) begin
        if (alive_packers[i].reference) begin
          count++;
          continue;
        end
        others = {others, (others == "") ? "" : "; ", alive_packers[i].name};
      end
      if (others == "") others = "none";
      if (count == 0) return $sformatf("the interface's reading is contradicted; other readings alive: %s", others);
      return $sformatf("the interface's reading holds; other readings alive: %s", others);
    endfunction
  endclass

endpackage
