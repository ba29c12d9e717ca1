// Champagne-FCU block testbench

`timescale 1ns/1ps

module fcu_tb;
  import fcu_model_pkg::*;

  typedef struct packed {
    logic valid;
    logic sop;
    logic [31:0] data;
  } receive_beat;

  typedef struct packed {
    logic [7:0] beat;
    logic [15:0] length;
  } stall_trigger;

  typedef struct {
    int launch;
    logic [31:0] beats [8];
  } stream_cell;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  realtime core_period;
  realtime register_period;
  realtime register_phase;
  string test_name;
  int seed;

  logic core_clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  logic [127:0] rx_valid;
  logic [127:0] rx_sop;
  logic [4095:0] rx_data;
  logic [127:0] tx_valid;
  logic [127:0] tx_sop;
  logic [4095:0] tx_data;
  logic [127:0] tx_ready;
  logic [5119:0] qd_depth;
  logic [31:0] lk_req_valid;
  logic [191:0] lk_req_group;
  logic [63:0] lk_req_prio;
  logic [31:0] lk_rsp_valid;
  logic [511:0] lk_rsp_mask;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  fcu_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_valid(rx_valid),
    .rx_sop(rx_sop),
    .rx_data(rx_data),
    .tx_valid(tx_valid),
    .tx_sop(tx_sop),
    .tx_data(tx_data),
    .tx_ready(tx_ready),
    .qd_depth(qd_depth),
    .lk_req_valid(lk_req_valid),
    .lk_req_group(lk_req_group),
    .lk_req_prio(lk_req_prio),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_mask(lk_rsp_mask),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Stimulus state, read by the driver at every core_clk edge
  // ---------------------------------------------------------------------------

  fcu_model model;
  int cycle;
  port_record driven;

  // core reset schedule
  int core_reset_left;
  int core_reset_sampled_low;
  int core_reset_sampled_high;

  // queue depths: 0 hold, 1 random in [low, high], 2 random outside [low, high)
  int depth_value [CHIP_QUEUES];
  byte depth_mode [CHIP_QUEUES];
  int depth_low [CHIP_QUEUES];
  int depth_high [CHIP_QUEUES];

  // receive beats
  receive_beat receive_script [CHIP_LINKS][$];
  bit receive_auto [CHIP_LINKS];
  int receive_status_percent;
  int summary_percent;
  longint receive_beats_sent;

  // lookups: 0 idle, 1 random, 2 fixed every cycle, 3 one request, 4 every group in turn
  byte lookup_mode [CHIP_PORTS];
  int lookup_group [CHIP_PORTS];
  int lookup_prio [CHIP_PORTS];
  int lookup_group_span;

  // transmit ready: 0 ready, 1 random, 2 every k-th edge, 3 stall triggers
  byte ready_mode [CHIP_LINKS];
  int ready_percent [CHIP_LINKS];
  int ready_period [CHIP_LINKS];
  int stall_left [CHIP_LINKS];
  stall_trigger stall_triggers [CHIP_LINKS][$];
  int offered_beat [CHIP_LINKS];
  int sop_edge [CHIP_LINKS][16];

  // stream on the reference link
  stream_cell reference_cells [$];
  stream_cell building;
  int last_reference_sop;
  int longest_cell_interval;

  // figures
  int figure_cell_interval;
  real figure_rx_beats;
  int figure_depth_to_cell;
  int figure_beat_to_lookup;
  int figure_lookup;

  // register port monitor
  int register_edges;
  int register_edge_core;
  bit register_ack_seen;
  int register_reset_sampled_low;
  int register_reset_sampled_high;
  bit register_reset_previous;
  int core_reset_recent_edge;
  int request_first_sample;
  int request_low_sample;
  bit request_sampled;
  bit ack_previous;
  logic [31:0] rdata_previous;
  realtime core_reset_entry_time;
  int last_acknowledge_edge;

  // ---------------------------------------------------------------------------
  // Small helpers
  // ---------------------------------------------------------------------------

  function automatic void fail(string text);
    model.report(cycle, text);
  endfunction

  function automatic int queue_index(int tile, int link, int prio);
    return QUEUES * tile + 4 * link + prio;
  endfunction

  function automatic void toggle_depth(int q);
    depth_value[q] = (depth_value[q] == 0) ? 900 : 0;
  endfunction

  function automatic int port_index(int tile, int port);
    return PORTS * tile + port;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_model(int edge_index);
    while (model.processed < edge_index) @(negedge core_clk);
  endtask

  function automatic void progress(string text);
    $display("edge %0d: %s", cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Receive cells
  // ---------------------------------------------------------------------------

  function automatic void push_beat(int link, bit sop, logic [31:0] data);
    receive_beat item;
    item.valid = 1'b1;
    item.sop = sop;
    item.data = data;
    receive_script[link].push_back(item);
  endfunction

  function automatic void push_idle(int link, int count);
    receive_beat item;
    item.valid = 1'b0;
    item.sop = 1'b0;
    item.data = $urandom();
    repeat (count) receive_script[link].push_back(item);
  endfunction

  function automatic logic [31:0] reachability_beat(int base, logic [15:0] codes);
    logic [31:0] data;
    data = $urandom();
    data[31:29] = base[2:0];
    data[15:0] = codes;
    return data;
  endfunction

  // codes for one group in a beat, no change elsewhere
  function automatic logic [15:0] single_code(int group, logic [1:0] code);
    logic [15:0] codes;
    codes = 16'h0000;
    codes[2*(group % 8) +: 2] = code;
    return codes;
  endfunction

  function automatic void push_reachability_cell(int link, logic [15:0] codes [7], int bases [7]);
    logic [31:0] first;
    first = $urandom();
    first[31:28] = 4'h2;
    push_beat(link, 1'b1, first);
    for (int j = 0; j < 7; j++) push_beat(link, 1'b0, reachability_beat(bases[j], codes[j]));
  endfunction

  // one code for one entry, carried by beat 1 of a reachability cell
  function automatic void push_entry_code(int link, int group, logic [1:0] code);
    logic [15:0] codes [7];
    int bases [7];
    for (int j = 0; j < 7; j++) begin
      codes[j] = 16'h0000;
      bases[j] = group / 8;
    end
    codes[0] = single_code(group, code);
    push_reachability_cell(link, codes, bases);
  endfunction

  function automatic void push_random_reachability(int link);
    logic [15:0] codes [7];
    int bases [7];
    for (int j = 0; j < 7; j++) begin
      codes[j] = $urandom();
      bases[j] = ($urandom_range(7) == 0) ? $urandom_range(7) : $urandom_range((GROUPS - 1) / 8);
    end
    push_reachability_cell(link, codes, bases);
  endfunction

  function automatic void status_beats(logic [7:0] summary, output logic [31:0] beats [8]);
    logic [31:0] parity;
    for (int j = 0; j < 7; j++) beats[j] = $urandom();
    beats[0][31:28] = 4'h1;
    parity = '0;
    for (int j = 0; j < 7; j++) parity ^= beats[j];
    beats[7] = {check_field(parity, summary), summary};
  endfunction

  function automatic void push_status_cell(int link, logic [7:0] summary, bit corrupt);
    logic [31:0] beats [8];
    int flipped;
    status_beats(summary, beats);
    flipped = 8 + $urandom_range(23);
    if (corrupt) beats[7][flipped] = !beats[7][flipped];
    for (int j = 0; j < 8; j++) push_beat(link, j == 0, beats[j]);
  endfunction

  function automatic logic [7:0] random_summary();
    logic [7:0] summary;
    for (int i = 0; i < 8; i++) summary[i] = ($urandom_range(99) < summary_percent);
    return summary;
  endfunction

  function automatic void push_random_cell(int link);
    if ($urandom_range(99) < receive_status_percent) push_status_cell(link, random_summary(), 1'b0);
    else push_random_reachability(link);
  endfunction

  // ---------------------------------------------------------------------------
  // Driver: record the edge, step the model, drive the next edge
  // ---------------------------------------------------------------------------

  function automatic int pick_depth(int q);
    int span;
    int value;
    if (depth_mode[q] == 1) return $urandom_range(depth_high[q], depth_low[q]);
    span = depth_low[q] + (1024 - depth_high[q]);
    if (depth_mode[q] != 2 || span <= 0) return depth_value[q];
    value = $urandom_range(span - 1);
    return (value < depth_low[q]) ? value : value - depth_low[q] + depth_high[q];
  endfunction

  function automatic void observe_outputs();
    for (int l = 0; l < CHIP_LINKS; l++) begin
      bit transferred;
      transferred = driven.tx_ready[l] && model.records[ring_slot(cycle - 1)].tx_valid[l] === 1'b1;
      if (tx_valid[l] === 1'b1) begin
        if (tx_sop[l] === 1'b1) begin
          offered_beat[l] = 0;
          sop_edge[l][tx_data[32*l + 24 +: 4]] = cycle;
        end else if (transferred) begin
          offered_beat[l]++;
        end
      end
    end

    // stream cells on the reference link
    if (tx_valid[REFERENCE_LINK] === 1'b1) begin
      int j;
      if (tx_sop[REFERENCE_LINK] === 1'b1) begin
        if (last_reference_sop > 0 && cycle - last_reference_sop > longest_cell_interval)
          longest_cell_interval = cycle - last_reference_sop;
        last_reference_sop = cycle;
        building.launch = cycle;
      end
      j = cycle - building.launch;
      if (j >= 0 && j < 8) building.beats[j] = tx_data[32*REFERENCE_LINK +: 32];
      if (j == 7) begin
        reference_cells.push_back(building);
        if (reference_cells.size() > 64) void'(reference_cells.pop_front());
      end
    end
  endfunction

  function automatic bit next_ready(int l);
    if (l == REFERENCE_LINK) return 1'b1;
    if (stall_left[l] > 0) begin
      stall_left[l]--;
      return 1'b0;
    end
    case (ready_mode[l])
      1: return $urandom_range(99) < ready_percent[l];
      2: return ((cycle + 1) % ready_period[l]) == 0;
      3: begin
        if (stall_triggers[l].size() > 0 && tx_valid[l] === 1'b1 && offered_beat[l] == stall_triggers[l][0].beat) begin
          stall_trigger trigger;
          trigger = stall_triggers[l].pop_front();
          stall_left[l] = trigger.length - 1;
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic void drive_inputs();
    port_record next;
    next = driven;

    // core reset
    if (core_reset_left > 0) begin
      if (next.rst_n !== 1'b0) core_reset_sampled_low = cycle + 1;
      next.rst_n = 1'b0;
      core_reset_left--;
    end else begin
      if (next.rst_n === 1'b0) core_reset_sampled_high = cycle + 1;
      next.rst_n = 1'b1;
    end

    // depths
    for (int q = 0; q < CHIP_QUEUES; q++) begin
      if (depth_mode[q] != 0) depth_value[q] = pick_depth(q);
      next.depth[10*q +: 10] = depth_value[q];
    end

    // receive beats
    for (int l = 0; l < CHIP_LINKS; l++) begin
      receive_beat item;
      if (receive_script[l].size() == 0 && receive_auto[l]) push_random_cell(l);
      if (receive_script[l].size() > 0) begin
        item = receive_script[l].pop_front();
      end else begin
        item.valid = 1'b0;
        item.sop = 1'b0;
        item.data = next.rx_data[32*l +: 32];
      end
      next.rx_valid[l] = item.valid;
      next.rx_sop[l] = item.sop;
      next.rx_data[32*l +: 32] = item.data;
      if (item.valid) receive_beats_sent++;
    end

    // lookups
    for (int p = 0; p < CHIP_PORTS; p++) begin
      case (lookup_mode[p])
        1: begin
          next.lookup_valid[p] = 1'b1;
          next.lookup_group[6*p +: 6] = $urandom_range(lookup_group_span - 1);
          next.lookup_prio[2*p +: 2] = $urandom_range(3);
        end
        2: begin
          next.lookup_valid[p] = 1'b1;
          next.lookup_group[6*p +: 6] = lookup_group[p];
          next.lookup_prio[2*p +: 2] = lookup_prio[p];
        end
        3: begin
          next.lookup_valid[p] = 1'b1;
          next.lookup_group[6*p +: 6] = lookup_group[p];
          next.lookup_prio[2*p +: 2] = lookup_prio[p];
          lookup_mode[p] = 0;
        end
        4: begin
          next.lookup_valid[p] = 1'b1;
          next.lookup_group[6*p +: 6] = ((cycle + 1) * PORTS + p % PORTS) % lookup_group_span;
          next.lookup_prio[2*p +: 2] = (cycle + 1) % 4;
        end
        default: begin
          next.lookup_valid[p] = 1'b0;
        end
      endcase
    end

    // transmit ready
    for (int l = 0; l < CHIP_LINKS; l++) next.tx_ready[l] = next_ready(l);

    driven = next;
    rst_n = next.rst_n;
    qd_depth = next.depth;
    rx_valid = next.rx_valid;
    rx_sop = next.rx_sop;
    rx_data = next.rx_data;
    lk_req_valid = next.lookup_valid;
    lk_req_group = next.lookup_group;
    lk_req_prio = next.lookup_prio;
    tx_ready = next.tx_ready;
  endfunction

  function automatic void sample_and_drive();
    port_record entry;
    entry = driven;
    entry.tx_valid = tx_valid;
    entry.tx_sop = tx_sop;
    entry.tx_data = tx_data;
    entry.response_valid = lk_rsp_valid;
    entry.response_mask = lk_rsp_mask;
    model.record(cycle, entry);
    if (cycle > LAG) model.step(cycle - LAG);
    observe_outputs();
    drive_inputs();
  endfunction

  always @(posedge core_clk) cycle++;

  always @(negedge core_clk) begin
    #(core_period / 10);
    sample_and_drive();
  end

  // ---------------------------------------------------------------------------
  // Register port: requester and protocol monitor
  // ---------------------------------------------------------------------------

  always @(posedge reg_clk) begin
    register_edges++;
    register_edge_core = cycle;
    request_sampled = reg_req;
    if (reg_rst_n === 1'b0 && register_reset_previous) register_reset_sampled_low = register_edges;
    if (reg_rst_n === 1'b1 && !register_reset_previous) register_reset_sampled_high = register_edges;
    register_reset_previous = (reg_rst_n === 1'b1);
    if (core_in_reset_at(cycle)) core_reset_recent_edge = register_edges;
  end

  always @(negedge reg_clk) begin
    check_register_port();
  end

  function automatic bit core_in_reset_at(int edge_index);
    return core_reset_sampled_low > 0 && edge_index >= core_reset_sampled_low + 5 &&
           (core_reset_sampled_high < core_reset_sampled_low || edge_index < core_reset_sampled_high + 5);
  endfunction

  // reg_ack and reg_rdata as registered at the last reg_clk edge
  function automatic void check_register_port();
    bit ack;
    bit register_reset_active;
    int start;
    ack = (reg_ack === 1'b1);

    // judge nothing before the first register port reset has acted
    if (register_reset_sampled_low == 0 || register_edges < register_reset_sampled_low + 2) begin
      ack_previous = ack;
      rdata_previous = reg_rdata;
      register_ack_seen = ack;
      return;
    end
    if ($isunknown(reg_ack)) fail("reg_ack is unknown");

    // in and just out of a register port reset, reg_ack and reg_rdata are 0
    register_reset_active = register_reset_sampled_low > 0 && register_edges >= register_reset_sampled_low + 2 &&
                            (register_reset_sampled_high < register_reset_sampled_low ||
                             register_edges <= register_reset_sampled_high + 1);
    if (register_reset_active && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
      fail($sformatf("reg_ack %b reg_rdata %08h while the register port is in reset", reg_ack, reg_rdata));

    // four-phase order
    if (ack && !ack_previous) begin
      if (!request_sampled) fail("reg_ack rose without a request");
      if (core_in_reset_at(register_edge_core) && core_reset_entry_time > 0 &&
          $realtime - register_period / 2 - core_reset_entry_time > 3 * register_period)
        fail("reg_ack rose while the core had been in reset for more than three reg_clk cycles");
    end
    if (!ack && ack_previous && request_sampled && !register_reset_active && !core_in_reset_at(register_edge_core) &&
        register_edges > register_reset_sampled_high + 2)
      fail("reg_ack fell while the request was held");
    if (ack && ack_previous && reg_rdata !== rdata_previous) fail("reg_rdata changed while reg_ack was high");

    // latency limits, counted from the later of the sampling edge and the end of any reset
    if (request_sampled && request_first_sample < 0) request_first_sample = register_edges;
    if (!request_sampled) request_first_sample = -1;
    start = request_first_sample;
    if (core_reset_recent_edge + 3 > start) start = core_reset_recent_edge + 3;
    if (register_reset_sampled_high + 2 > start) start = register_reset_sampled_high + 2;
    if (request_sampled && !ack && request_first_sample > 0 && !register_reset_active && register_edges - start > 10)
      fail($sformatf("reg_ack not raised %0d reg_clk cycles after the request was sampled", register_edges - start));
    if (!request_sampled && request_low_sample < 0) request_low_sample = register_edges;
    if (request_sampled) request_low_sample = -1;
    if (!request_sampled && ack && request_low_sample > 0 && register_edges - request_low_sample > 10)
      fail("reg_ack not lowered 10 reg_clk cycles after the request fell");

    register_ack_seen = ack;
    ack_previous = ack;
    rdata_previous = reg_rdata;
  endfunction

  task automatic register_access_run(input bit write, input logic [15:0] address, input logic [31:0] data,
                                     output logic [31:0] read_data, output bit acknowledged);
    register_access access;
    int waited;
    access.write = write;
    access.address = address;
    access.data = data;
    access.read_data = '0;
    acknowledged = 1'b0;
    read_data = '0;

    // a new request starts once reg_ack is low
    @(posedge reg_clk);
    while (register_ack_seen || reg_rst_n !== 1'b1) @(posedge reg_clk);

    // Change the request a little after the edge, as a flop would, so that the next edge samples it in any
    // simulator. The model counts from that sampling edge.
    #(register_period / 10);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge reg_clk);
    access.request_edge = cycle;
    model.access_requested(access);

    // wait for the acknowledge
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > 200) break;
    end
    if (reg_ack === 1'b1) begin
      acknowledged = 1'b1;
      read_data = reg_rdata;
      access.acknowledge_edge = register_edge_core;
      last_acknowledge_edge = register_edge_core;
      access.read_data = read_data;
      model.access_acknowledged(access);
    end else begin
      fail($sformatf("register access %04h never acknowledged", address));
      model.access_abandoned(access, cycle);
    end

    // finish the handshake
    @(posedge reg_clk);
    #(register_period / 10);
    reg_req = 1'b0;
    waited = 0;
    while (register_ack_seen && waited < 40) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acknowledged;
    register_access_run(1'b1, address, data, ignored, acknowledged);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    bit acknowledged;
    register_access_run(1'b0, address, 32'h0, data, acknowledged);
  endtask

  // Compare a read at once, for registers that cannot change during it
  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) fail($sformatf("register %04h read %08h, expected %08h", address, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Hold rst_n low for this many sampling edges, starting with the next one
  task automatic core_reset(int length);
    core_reset_left = length;
    @(negedge core_clk);
    core_reset_entry_time = $realtime + (4.5 + 0.0) * core_period;
  endtask

  task automatic wait_core_reset_done();
    while (core_reset_left > 0) @(negedge core_clk);
    wait_cycles(6);
  endtask

  // Hold reg_rst_n low for this many reg_clk edges
  task automatic register_reset(int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Traffic set-ups
  // ---------------------------------------------------------------------------

  function automatic void all_ready();
    for (int l = 0; l < CHIP_LINKS; l++) begin
      ready_mode[l] = 0;
      stall_left[l] = 0;
      stall_triggers[l].delete();
    end
  endfunction

  function automatic void depths_hold(int value);
    for (int q = 0; q < CHIP_QUEUES; q++) begin
      depth_mode[q] = 0;
      depth_value[q] = value;
    end
  endfunction

  function automatic void depths_random();
    for (int q = 0; q < CHIP_QUEUES; q++) begin
      depth_mode[q] = 1;
      depth_low[q] = 0;
      depth_high[q] = 1023;
    end
  endfunction

  function automatic void receive_stop();
    for (int l = 0; l < CHIP_LINKS; l++) receive_auto[l] = 1'b0;
  endfunction

  function automatic void receive_all(bit on);
    for (int l = 0; l < CHIP_LINKS; l++) receive_auto[l] = on;
  endfunction

  function automatic void lookups(byte mode);
    for (int p = 0; p < CHIP_PORTS; p++) lookup_mode[p] = mode;
  endfunction

  task automatic receive_drain();
    bit busy;
    receive_stop();
    do begin
      busy = 1'b0;
      for (int l = 0; l < CHIP_LINKS; l++) if (receive_script[l].size() > 0) busy = 1'b1;
      if (busy) @(negedge core_clk);
    end while (busy);
  endtask

  // Refresh one group on every link, so that lookups of it show the other conditions
  task automatic refresh_group_everywhere(int group);
    for (int l = 0; l < CHIP_LINKS; l++) push_entry_code(l, group, 2'b01);
    wait_cycles(10);
  endtask

  // Wait for the reference link to start a cell, and return its launch edge
  task automatic wait_cell(output int launch);
    int seen;
    seen = last_reference_sop;
    while (last_reference_sop == seen) @(negedge core_clk);
    launch = last_reference_sop;
  endtask

  // First cell launched after an edge whose slot carries a value for a segment
  task automatic find_segment_value(int after, int segment, int bit_index, logic [1:0] level, int limit, output int launch);
    int start;
    start = cycle;
    launch = -1;
    while (launch < 0 && cycle - start < limit) begin
      @(negedge core_clk);
      foreach (reference_cells[i]) begin
        stream_cell item;
        item = reference_cells[i];
        if (item.launch < after) continue;
        for (int slot = 0; slot < 3; slot++) begin
          if (item.beats[0][9 - slot] && item.beats[0][21 - 4*slot -: 4] == segment) begin
            logic [63:0] value;
            value = {item.beats[2 + 2*slot], item.beats[1 + 2*slot]};
            if (value[bit_index +: 2] == level && launch < 0) launch = item.launch;
          end
        end
        if (launch >= 0) break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Start-up and the end of a run
  // ---------------------------------------------------------------------------

  // Reset, then changes of every kind that the packing rules order: both segments of a tile at once, at
  // every phase of a cell
  task automatic power_up();
    int exit;
    core_reset_left = 15;
    fork
      register_reset(4);
    join_none

    // a lookup on every port in the last ignored and the first accepted cycle
    wait_cycles(17);
    exit = core_reset_sampled_high + 5;
    while (cycle + 1 < exit - 1) @(negedge core_clk);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < CHIP_PORTS; p++) begin
        lookup_mode[p] = 3;
        lookup_group[p] = $urandom_range(GROUPS - 1);
        lookup_prio[p] = $urandom_range(3);
      end
      @(negedge core_clk);
    end
    wait_cycles(20);
    progress("out of reset");
    depths_random();
    wait_cycles(300);
    depths_hold(0);
    wait_cycles(30);

    // both segments of every tile change together after one of them alone, at every phase of a cell
    for (int round = 0; round < 16; round++) begin
      int alone;
      alone = round % 2;
      for (int t = 0; t < TILES; t++) toggle_depth(queue_index(t, 8 * alone + round % 8, 1));
      wait_cycles(5);
      for (int t = 0; t < TILES; t++) begin
        toggle_depth(queue_index(t, round % 8, 2));
        toggle_depth(queue_index(t, 8 + round % 8, 2));
      end
      wait_cycles(9 + round % 8);
    end
    depths_hold(0);
    wait_cycles(60);
    progress($sformatf("packing rules: %s", model.packing_reading()));
  endtask

  task automatic finish_run();
    wait_cycles(80);
    progress($sformatf("model: %0d checks, %0d lookup mask bits left unjudged while an age tick was uncertain", model.checks,
                       model.unjudged));
    progress($sformatf("packing rules: %s", model.packing_reading()));
    if (model.reads.size() != 0) fail($sformatf("%0d register reads never checked", model.reads.size()));
    if (figure_cell_interval > 0) $display("FIGURE cell_interval_cycles %0d", figure_cell_interval);
    if (figure_rx_beats > 0) $display("FIGURE rx_beats_per_cycle %0.2f", figure_rx_beats);
    if (figure_depth_to_cell > 0) $display("FIGURE depth_to_cell_cycles %0d", figure_depth_to_cell);
    if (figure_beat_to_lookup > 0) $display("FIGURE beat_to_lookup_cycles %0d", figure_beat_to_lookup);
    if (figure_lookup > 0) $display("FIGURE lookup_cycles %0d", figure_lookup);
    if (model.errors == 0 && model.checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", model.errors);
      $error("%0d mismatches against the model", model.errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // test=workload: every queue, link and lookup port busy in every cycle
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int start;
    longint beats_before;
    int cycles;
    logic [31:0] data;
    cycles = 20000;

    depths_random();
    receive_status_percent = 40;
    summary_percent = 15;
    receive_all(1'b1);
    lookup_group_span = GROUPS + 4;
    lookups(1);
    all_ready();
    wait_cycles(100);

    progress("workload: all queues, links and lookup ports active");
    start = cycle;
    beats_before = receive_beats_sent;
    longest_cell_interval = 0;
    for (int i = 0; i < cycles / 1000; i++) begin
      wait_cycles(500);
      register_read(ADDRESS_CELLS, data);
      register_read(ADDRESS_BITMAP + 4 * (i % 32), data);
      register_read(ADDRESS_SEGMENTS, data);
      while (cycle - start < 1000 * (i + 1)) @(negedge core_clk);
      progress($sformatf("workload: %0d cycles, %0d mismatches", cycle - start, model.errors));
    end
    figure_rx_beats = real'(receive_beats_sent - beats_before) / real'(cycle - start);
    figure_cell_interval = longest_cell_interval;

    // counters after the traffic settles
    receive_drain();
    wait_cycles(60);
    for (int t = 0; t < TILES; t++) begin
      register_read(ADDRESS_ERRORS + 4 * t, data);
      register_read(ADDRESS_DROPS + 4 * t, data);
    end
    begin
      int errors;
      int drops;
      errors = 0;
      drops = 0;
      for (int t = 0; t < TILES; t++) begin
        errors += model.errors_of(t);
        drops += model.drops_of(t);
      end
      progress($sformatf("workload: %0d receive errors and %0d drops in the chip, as the counters read", errors, drops));
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=latency: depth to cell, beat to lookup, lookup
  // ---------------------------------------------------------------------------

  task automatic test_latency();
    int launch;
    int worst;
    depths_hold(0);
    lookups(0);
    all_ready();
    wait_cycles(60);

    // depth to cell, one change at a time from every phase of the cell boundary
    progress("latency: depth to cell");
    worst = 0;
    for (int trial = 0; trial < 32; trial++) begin
      int tile;
      int link;
      int prio;
      int q;
      int sampled;
      int segment;
      int bit_index;
      int reference;
      tile = trial % TILES;
      link = (trial * 5) % LINKS;
      prio = trial % 4;
      q = queue_index(tile, link, prio);
      wait_cell(reference);
      while ((cycle + 1 - reference) % 8 != trial % 8) @(negedge core_clk);
      sampled = cycle + 1;
      depth_value[q] = 900;
      segment = 2 * tile + link / 8;
      bit_index = 2 * (4 * (link % 8) + prio);
      find_segment_value(sampled + 1, segment, bit_index, 2'b11, 60, launch);
      if (launch < 0) begin
        fail($sformatf("depth of tile %0d queue %0d sampled at edge %0d never reached a cell", tile, 4 * link + prio, sampled));
      end else begin
        if (launch - sampled > worst) worst = launch - sampled;
        if (launch - sampled > 16)
          fail($sformatf("depth sampled at edge %0d reached a cell launched at edge %0d, %0d edges later (limit 16)", sampled,
                         launch, launch - sampled));
      end
      depth_value[q] = 0;
      find_segment_value(cycle, segment, bit_index, 2'b00, 60, launch);
      wait_cycles(24);
    end
    figure_depth_to_cell = worst;
    progress($sformatf("latency: depth to cell at worst %0d edges", worst));

    // beat to lookup, for reachability beats and peer summaries
    progress("latency: beat to lookup");
    worst = 0;
    for (int trial = 0; trial < 16; trial++) begin
      int tile;
      int link;
      int group;
      int prio;
      int port;
      int block_link;
      int sampled;
      int response;
      tile = (trial * 3) % TILES;
      link = (trial * 7) % LINKS;
      group = (trial * 5) % GROUPS;
      prio = trial % 4;
      port = port_index(tile, trial % PORTS);
      block_link = LINKS * tile + link;
      lookup_mode[port] = 2;
      lookup_group[port] = group;
      lookup_prio[port] = prio;

      for (int step = 0; step < 4; step++) begin
        bit wanted;
        wait_cycles(4);
        if (step == 0) push_entry_code(block_link, group, 2'b01);
        else if (step == 1) push_status_cell(block_link, 8'h1 << (2 * prio + 1), 1'b0);
        else if (step == 2) push_status_cell(block_link, 8'h00, 1'b0);
        else push_entry_code(block_link, group, 2'b10);
        wanted = (step == 0 || step == 2);

        // the beat that acts is beat 1 of a reachability cell or beat 7 of a status cell
        sampled = cycle + 1 + ((step == 0 || step == 3) ? 1 : 7);
        response = -1;
        while (cycle < sampled + 20) begin
          @(negedge core_clk);
          if (cycle >= sampled && response < 0 && lk_rsp_valid[port] === 1'b1 && lk_rsp_mask[16*port + link] === wanted)
            response = cycle;
        end
        if (response < 0) begin
          fail($sformatf("lookup port %0d never reflected the beat sampled at edge %0d on link %0d", port, sampled, block_link));
        end else if (response - sampled > worst) begin
          worst = response - sampled;
        end
      end
      lookup_mode[port] = 0;
    end
    figure_beat_to_lookup = worst;
    progress($sformatf("latency: beat to lookup at worst %0d edges", worst));

    // lookup latency
    progress("latency: lookup");
    worst = 0;
    for (int trial = 0; trial < 64; trial++) begin
      int port;
      int sampled;
      int response;
      port = trial % CHIP_PORTS;
      lookup_group[port] = $urandom_range(GROUPS - 1);
      lookup_prio[port] = $urandom_range(3);
      lookup_mode[port] = 3;
      sampled = cycle + 1;
      response = -1;
      while (cycle < sampled + 8) begin
        @(negedge core_clk);
        if (lk_rsp_valid[port] === 1'b1) begin
          if (response >= 0) fail($sformatf("lookup port %0d answered one request twice", port));
          else response = cycle;
        end
      end
      if (response < 0) fail($sformatf("lookup port %0d never answered the request sampled at edge %0d", port, sampled));
      else if (response - sampled > worst) worst = response - sampled;
    end
    figure_lookup = worst;
    progress($sformatf("latency: lookup at worst %0d edges", worst));
  endtask

  // ---------------------------------------------------------------------------
  // test=stalls: transmit ready patterns against the start and invalidation rules
  // ---------------------------------------------------------------------------

  task automatic stall_phase_random();
    progress("stalls: random ready");
    for (int l = 0; l < CHIP_LINKS - 1; l++) begin
      ready_mode[l] = 1;
      ready_percent[l] = (l % 4 == 0) ? 50 : (l % 4 == 1) ? 75 : (l % 4 == 2) ? 90 : 97;
    end
    wait_cycles(1500);
    all_ready();
  endtask

  task automatic stall_phase_positions();
    int lengths [12] = '{1, 2, 3, 4, 5, 8, 9, 11, 13, 16, 17, 24};
    progress("stalls: a stall in every beat position");
    for (int l = 0; l < CHIP_LINKS - 1; l++) begin
      ready_mode[l] = 3;
      for (int i = 0; i < 12; i++) begin
        stall_trigger trigger;
        trigger.beat = (l + i) % 8;
        trigger.length = lengths[(l / 8 + i) % 12];
        stall_triggers[l].push_back(trigger);
      end
    end
    wait_cycles(1200);
    all_ready();

    // ready 1, 1, 0, 1, 1 inside a cell on every link of one tile
    for (int l = 0; l < LINKS; l++) begin
      stall_trigger trigger;
      ready_mode[LINKS * 2 + l] = 3;
      trigger.beat = 2 + l % 5;
      trigger.length = 1;
      stall_triggers[LINKS * 2 + l].push_back(trigger);
    end
    wait_cycles(40);
    all_ready();
  endtask

  task automatic stall_phase_long();
    progress("stalls: long stalls");
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 12; i++) begin
        int l;
        l = $urandom_range(CHIP_LINKS - 2);
        stall_left[l] = 14 + $urandom_range(80);
      end
      wait_cycles(120);
    end
    wait_cycles(120);
  endtask

  // Each link holds beat 1 of one cell until the start window of the next has passed
  task automatic stall_phase_tile();
    int launch;
    int counted;
    logic [31:0] earlier;
    logic [31:0] later;
    progress("stalls: all 16 links of tile 0 stalled at a cell boundary");
    wait_cycles(100);
    register_read(ADDRESS_DROPS, earlier);
    wait_model(cycle);
    counted = model.drops_of(0);
    wait_cell(launch);
    for (int l = 0; l < LINKS; l++) stall_left[l] = 8;
    wait_cycles(120);
    register_read(ADDRESS_DROPS, later);
    wait_model(cycle);
    if (model.drops_of(0) - counted != 16)
      fail($sformatf("stalls: the model counted %0d drops on tile 0, the test meant 16", model.drops_of(0) - counted));
    if (later - earlier != 16) fail($sformatf("DROP_COUNT[0] rose by %0d after all 16 links missed one cell", later - earlier));
  endtask

  task automatic stall_phase_periodic();
    int offered [16];
    int skipped [16];
    int invalidated [16];
    int received [16];
    progress("stalls: ready every k-th cycle, k = 2 to 16");
    wait_model(cycle);
    for (int k = 2; k <= 16; k++) begin
      int l;
      l = LINKS + (k - 2);
      ready_mode[l] = 2;
      ready_period[l] = k;
      model.peers[l].bound = (k == 2) ? 2 * 17 * 8 + 60 : 0;
      offered[k - 2] = model.transmitters[l].offered;
      skipped[k - 2] = model.transmitters[l].skipped;
      invalidated[k - 2] = model.transmitters[l].invalidated;
      received[k - 2] = model.peers[l].received;
    end
    wait_cycles(800);
    for (int k = 2; k <= 16; k++) begin
      int l;
      l = LINKS + (k - 2);
      progress($sformatf("stalls: link %0d ready every %0d cycles: %0d cells offered, %0d skipped, %0d invalidated, %0d received",
                         l, k, model.transmitters[l].offered - offered[k - 2], model.transmitters[l].skipped - skipped[k - 2],
                         model.transmitters[l].invalidated - invalidated[k - 2], model.peers[l].received - received[k - 2]));
    end
    all_ready();
    for (int k = 3; k <= 16; k++) model.peers[LINKS + (k - 2)].bound = PEER_BOUND;
    wait_cycles(200);
    model.peers[LINKS].bound = PEER_BOUND;
  endtask

  // After stalls, every ready link still meets the depth-to-cell limit
  task automatic stall_phase_latency();
    int worst;
    progress("stalls: depth to cell on links that stalled before");
    for (int l = 0; l < CHIP_LINKS - 1; l++) stall_left[l] = (l % 3 == 0) ? 1 + l % 5 : 0;
    wait_cycles(30);
    depths_hold(0);
    wait_cycles(60);
    worst = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int q;
      int sampled;
      int sequence_number;
      int reference;
      int launch;
      q = queue_index(trial, 3, trial % 4);
      wait_cell(reference);
      while ((cycle + 1 - reference) % 8 != trial) @(negedge core_clk);
      sampled = cycle + 1;
      depth_value[q] = 900;
      find_segment_value(sampled + 1, 2 * trial, 2 * (4 * 3 + trial % 4), 2'b11, 60, launch);
      if (launch < 0) begin
        fail("stalls: depth change never reached a cell");
        continue;
      end
      sequence_number = -1;
      foreach (reference_cells[i]) if (reference_cells[i].launch == launch) sequence_number = reference_cells[i].beats[0][27:24];
      wait_cycles(12);
      for (int l = 0; l < CHIP_LINKS; l++) begin
        int offered;
        offered = sop_edge[l][sequence_number];
        if (offered < launch) offered = -1;
        if (offered < 0 || offered - sampled > 20)
          fail($sformatf("link %0d offered the cell launched at edge %0d on the reference link at edge %0d (depth sampled %0d)", l,
                         launch, offered, sampled));
        else if (offered - sampled > worst) worst = offered - sampled;
      end
      depth_value[q] = 0;
      wait_cycles(40);
    end
    progress($sformatf("stalls: depth to cell on every link at worst %0d edges", worst));
  endtask

  // Stalls stay short here, so that no link is left 16 beats behind across a gap in the stream.
  task automatic stall_phase_broadcast();
    progress("stalls: broadcast off and on under random ready");
    for (int l = 0; l < CHIP_LINKS - 1; l++) begin
      ready_mode[l] = 1;
      ready_percent[l] = 80 + l % 16;
    end
    for (int round = 0; round < 6; round++) begin
      register_write(ADDRESS_CONTROL, 32'h2);
      wait_cycles(8 * round + $urandom_range(20));
      register_write(ADDRESS_CONTROL, 32'h3);
      wait_cycles(40 + $urandom_range(40));
    end
    all_ready();
  endtask

  task automatic test_stalls();
    logic [31:0] data;
    depths_hold(0);
    for (int q = 0; q < CHIP_QUEUES; q += 7) begin
      depth_mode[q] = 1;
      depth_low[q] = 300;
      depth_high[q] = 900;
    end
    lookup_group_span = GROUPS;
    lookups(1);
    all_ready();
    wait_cycles(100);

    if (seed % 2) begin
      stall_phase_random();
      stall_phase_long();
      stall_phase_positions();
    end else begin
      stall_phase_positions();
      stall_phase_random();
      stall_phase_long();
    end
    stall_phase_periodic();
    stall_phase_broadcast();
    stall_phase_tile();
    stall_phase_latency();

    // drop counters once every link is ready again
    all_ready();
    wait_cycles(100);
    for (int t = 0; t < TILES; t++) begin
      int offered;
      int skipped;
      int invalidated;
      offered = 0;
      skipped = 0;
      invalidated = 0;
      for (int l = 0; l < LINKS; l++) begin
        offered += model.transmitters[LINKS * t + l].offered;
        skipped += model.transmitters[LINKS * t + l].skipped;
        invalidated += model.transmitters[LINKS * t + l].invalidated;
      end
      register_read(ADDRESS_DROPS + 4 * t, data);
      progress($sformatf("stalls: tile %0d: %0d cells offered, %0d skipped, %0d invalidated, DROP_COUNT %0d", t, offered,
                         skipped, invalidated, data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=receive: malformed and interrupted cells, groups outside the table
  // ---------------------------------------------------------------------------

  task automatic test_receive();
    logic [31:0] data;
    logic [15:0] codes [7];
    int bases [7];
    depths_hold(0);
    lookup_group_span = GROUPS + 8;
    lookups(1);
    all_ready();
    wait_cycles(40);

    // refresh every group everywhere, so that withdrawals show
    progress("receive: refresh every entry");
    for (int l = 0; l < CHIP_LINKS; l++) begin
      for (int j = 0; j < 7; j++) begin
        codes[j] = 16'h5555;
        bases[j] = j % ((GROUPS + 7) / 8);
      end
      push_reachability_cell(l, codes, bases);
    end
    wait_cycles(20);

    progress("receive: stray beats, bad types, new sop inside a cell, check mismatch");
    for (int l = 0; l < CHIP_LINKS; l++) begin
      int tile;
      tile = l / LINKS;
      case (l % 8)
        // stray beats
        0: begin
          push_beat(l, 1'b0, $urandom());
          push_idle(l, 2);
          push_beat(l, 1'b0, $urandom());
        end
        // a cell of another type, then a stray beat
        1: begin
          logic [31:0] first;
          first = $urandom();
          first[31:28] = (l % 3 == 0) ? 4'h0 : (l % 3 == 1) ? 4'h3 : 4'hf;
          push_beat(l, 1'b1, first);
          for (int j = 1; j < 8; j++) push_beat(l, 1'b0, $urandom());
          push_beat(l, 1'b0, $urandom());
        end
        // withdrawals of an unfinished reachability cell stay in effect
        2: begin
          for (int j = 0; j < 7; j++) begin
            codes[j] = (j < 3) ? 16'haaaa : 16'h5555;
            bases[j] = j % ((GROUPS + 7) / 8);
          end
          push_beat(l, 1'b1, 32'h2000_0000);
          for (int j = 0; j < 3; j++) push_beat(l, 1'b0, reachability_beat(bases[j], codes[j]));
          push_random_reachability(l);
        end
        // a check mismatch, then a good summary
        3: begin
          push_status_cell(l, 8'haa, 1'b1);
          push_status_cell(l, 8'h02, 1'b0);
        end

        // a status cell abandoned by a new one
        4: begin
          push_beat(l, 1'b1, 32'h1000_0000);
          push_idle(l, 3);
          push_beat(l, 1'b0, $urandom());
          push_status_cell(l, 8'h88, 1'b0);
        end
        // a new sop inside a cell of another type
        5: begin
          logic [31:0] first;
          first = 32'h7000_0000;
          push_beat(l, 1'b1, first);
          push_beat(l, 1'b0, $urandom());
          push_beat(l, 1'b1, 32'h5000_0000);
          for (int j = 1; j < 8; j++) push_beat(l, 1'b0, $urandom());
        end
        // codes for the highest groups, at or above NUM_GROUPS in the planned size
        6: begin
          for (int j = 0; j < 7; j++) begin
            codes[j] = $urandom();
            bases[j] = 4 + (j % 4);
          end
          push_reachability_cell(l, codes, bases);
        end
        // a status cell with gaps
        default: begin
          logic [31:0] beats [8];
          status_beats(8'h20, beats);
          for (int j = 0; j < 8; j++) begin
            push_beat(l, j == 0, beats[j]);
            if (j % 3 == 1) push_idle(l, 1 + j % 2);
          end
        end
      endcase
    end
    wait_cycles(60);

    // R5: stray beats on all 16 links of one tile in one cycle
    progress("receive: stray beats on all 16 links of tile 3 in one cycle");
    register_read(ADDRESS_ERRORS + 12, data);
    begin
      logic [31:0] earlier;
      earlier = data;
      for (int l = 0; l < LINKS; l++) push_beat(LINKS * 3 + l, 1'b0, $urandom());
      wait_cycles(60);
      register_read(ADDRESS_ERRORS + 12, data);
      if (data - earlier != 16) fail($sformatf("ERROR_COUNT[3] rose by %0d after 16 stray beats", data - earlier));
    end

    // random framing faults on every link
    progress("receive: random faults on every link");
    for (int round = 0; round < 40; round++) begin
      for (int l = 0; l < CHIP_LINKS; l++) begin
        case ($urandom_range(9))
          0: push_beat(l, 1'b0, $urandom());
          1: push_beat(l, 1'b1, {4'($urandom_range(15)), 28'($urandom())});
          2: push_status_cell(l, random_summary(), 1'b1);
          3: push_idle(l, $urandom_range(3));
          4: push_status_cell(l, random_summary(), 1'b0);
          default: push_random_reachability(l);
        endcase
        if ($urandom_range(3) == 0) push_idle(l, 1);
      end
      wait_cycles(12);
    end
    receive_drain();
    for (int l = 0; l < CHIP_LINKS; l++) push_status_cell(l, 8'h00, 1'b0);
    receive_drain();
    wait_cycles(60);
    for (int t = 0; t < TILES; t++) begin
      register_read(ADDRESS_ERRORS + 4 * t, data);
      progress($sformatf("receive: tile %0d: model counted %0d error events, ERROR_COUNT %0d", t, model.errors_of(t), data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=refresh: R3, a link drops the only cell carrying a change under full load
  // ---------------------------------------------------------------------------

  task automatic test_refresh();
    int stalled;
    int worst;
    depths_random();

    // segment 9 (tile 4, links 8 to 15) is held, all others change every cycle
    for (int l = 8; l < LINKS; l++)
      for (int p = 0; p < 4; p++) begin
        depth_mode[queue_index(4, l, p)] = 0;
        depth_value[queue_index(4, l, p)] = 0;
      end
    lookup_group_span = GROUPS;
    lookups(1);
    all_ready();
    for (int l = 0; l < CHIP_LINKS; l++) model.peers[l].bound = PEER_BOUND;
    wait_cycles(400);

    progress("refresh: one link stalled across the only change of segment 9");
    worst = 0;
    for (int trial = 0; trial < 12; trial++) begin
      int q;
      int sampled;
      int recovered;
      stalled = (trial * 37 + 5) % (CHIP_LINKS - 1);
      q = queue_index(4, 8 + trial % 8, trial % 4);
      sampled = cycle + 1;
      toggle_depth(q);
      stall_left[stalled] = 28 + trial % 8;
      recovered = -1;
      while (recovered < 0 && cycle - sampled < 400) begin
        @(negedge core_clk);
        if (model.processed > sampled + 20 && model.peers[stalled].current[9]) recovered = model.processed;
      end
      if (recovered < 0) fail($sformatf("refresh: link %0d never received segment 9 again", stalled));
      else begin
        if (recovered - sampled > worst) worst = recovered - sampled;
        progress($sformatf("refresh: link %0d has segment 9 again %0d edges after the change", stalled, recovered - sampled));
      end
      wait_cycles(60);
    end
    progress($sformatf("refresh: at worst %0d edges to correct a peer", worst));
  endtask

  // ---------------------------------------------------------------------------
  // test=thresholds: writes during traffic, the same edge everywhere, off above on
  // ---------------------------------------------------------------------------

  // depths around the thresholds of one priority
  function automatic void priority_random(int prio);
    for (int t = 0; t < TILES; t++)
      for (int l = 0; l < LINKS; l++) begin
        int q;
        q = queue_index(t, l, prio);
        depth_mode[q] = 1;
        depth_low[q] = 200;
        depth_high[q] = 1000;
      end
  endfunction

  task automatic threshold_write(int index, int value);
    int prio;
    int pair;
    int on_old;
    int off_old;
    int on_new;
    int off_new;
    int safe_low;
    int safe_high;
    int probe_depth;
    int probe_start;
    prio = index / 4;
    pair = (index / 2) % 2;
    on_old = model.threshold(4 * prio + 2 * pair);
    off_old = model.threshold(4 * prio + 2 * pair + 1);
    on_new = (index % 2 == 0) ? value : on_old;
    off_new = (index % 2 == 1) ? value : off_old;

    // every queue of the priority outside the range where old and new disagree
    safe_low = on_old;
    if (on_new < safe_low) safe_low = on_new;
    if (off_old < safe_low) safe_low = off_old;
    if (off_new < safe_low) safe_low = off_new;
    safe_high = (on_old > on_new) ? on_old : on_new;
    for (int t = 0; t < TILES; t++)
      for (int l = 0; l < LINKS; l++) begin
        int q;
        q = queue_index(t, l, prio);
        depth_mode[q] = 2;
        depth_low[q] = safe_low;
        depth_high[q] = safe_high;
      end

    // Pair B changes are seen by lookups, so every queue of the priority waits where the old value keeps
    // its level and the new one changes it.
    probe_depth = -1;
    if (pair == 1) begin
      for (int d = 0; d < 1024 && probe_depth < 0; d++) begin
        for (int start = 0; start <= 1; start++) begin
          if (probe_depth < 0 && next_level(d, on_old, off_old, start) == start &&
              next_level(d, on_new, off_new, start) != start) begin
            probe_depth = d;
            probe_start = start;
          end
        end
      end
    end
    if (probe_depth >= 0) begin
      wait_cycles(2);
      for (int t = 0; t < TILES; t++)
        for (int l = 0; l < LINKS; l++) begin
          int q;
          q = queue_index(t, l, prio);
          depth_mode[q] = 0;
          depth_value[q] = probe_start ? 1023 : 0;
        end
      wait_cycles(3);
      for (int t = 0; t < TILES; t++)
        for (int l = 0; l < LINKS; l++) depth_value[queue_index(t, l, prio)] = probe_depth;
      for (int t = 0; t < TILES; t++) begin
        lookup_mode[port_index(t, 3)] = 2;
        lookup_group[port_index(t, 3)] = 0;
        lookup_prio[port_index(t, 3)] = prio;
      end
      model.set_threshold_probe(port_index(0, 3), 5, queue_index(0, 5, prio));
      wait_cycles(4);
    end else begin
      wait_cycles(4);
    end

    register_write(ADDRESS_THRESHOLD + 4 * index, value);
    wait_cycles(8);
    model.clear_threshold_probe();
    if (probe_depth >= 0)
      progress($sformatf("thresholds: threshold %0d = %0d took effect at edge %0d on every queue", index, value,
                         model.threshold_switch_edge));
    else
      progress($sformatf("thresholds: threshold %0d = %0d written", index, value));
    for (int t = 0; t < TILES; t++) lookup_mode[port_index(t, 3)] = 1;
    priority_random(prio);
  endtask

  task automatic test_thresholds();
    int values [16];
    logic [31:0] data;
    depths_hold(0);
    for (int p = 0; p < 4; p++) priority_random(p);
    lookup_group_span = GROUPS;
    lookups(1);
    all_ready();
    register_write(ADDRESS_AGE, 0);
    wait_cycles(30);
    refresh_group_everywhere(0);
    wait_cycles(100);

    progress("thresholds: writes during traffic");
    values = '{450, 300, 700, 600, 256, 700, 900, 950, 640, 640, 512, 800, 100, 99, 1000, 20};
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 16; i++) begin
        int index;
        index = (round == 0) ? i : 15 - i;
        threshold_write(index, (round == 0) ? values[index] : 1023 - values[index]);
        wait_cycles(150);
      end
      progress($sformatf("thresholds: round %0d written, %0d mismatches", round, model.errors));
    end
    for (int i = 0; i < 16; i++) register_expect(ADDRESS_THRESHOLD + 4 * i, 1023 - values[i]);

    // off above on for every pair, with depths crossing both
    progress("thresholds: off above on");
    for (int p = 0; p < 4; p++) begin
      threshold_write(4 * p + 0, 300);
      threshold_write(4 * p + 1, 700);
      threshold_write(4 * p + 2, 500);
      threshold_write(4 * p + 3, 900);
    end
    wait_cycles(600);
    threshold_edges();
  endtask

  // Every queue steps through the depths on both sides of its on and off thresholds. Between them the
  // settings give each bit of a threshold, of its depth and of the depth one below it both values.
  task automatic threshold_edges();
    int on_values [3] = '{'h2aa, 'h355, 'h10f};
    int off_values [3] = '{'h155, 'h2aa, 'h0f0};
    progress("thresholds: depths next to the thresholds");
    for (int step = 0; step < 3; step++) begin
      int on;
      int off;
      on = on_values[step];
      off = off_values[step];

      // write both pairs of every priority with the depths at 0
      depths_hold(0);
      wait_cycles(4);
      for (int p = 0; p < 4; p++) begin
        register_write(ADDRESS_THRESHOLD + 4 * (4 * p + 0), on);
        register_write(ADDRESS_THRESHOLD + 4 * (4 * p + 1), off);
        register_write(ADDRESS_THRESHOLD + 4 * (4 * p + 2), on);
        register_write(ADDRESS_THRESHOLD + 4 * (4 * p + 3), off);
      end
      wait_cycles(8);

      // hold below on, set at on, hold at off, clear below off
      depths_hold(on - 1);
      wait_cycles(24);
      depths_hold(on);
      wait_cycles(24);
      depths_hold(off);
      wait_cycles(24);
      depths_hold(off - 1);
      wait_cycles(24);
      progress($sformatf("thresholds: on %0d, off %0d: %0d mismatches", on, off, model.errors));
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=ageing: ticks, beats meeting ticks, interval writes, refresh meeting pending
  // ---------------------------------------------------------------------------

  // Find the tick phase of every tile from the edge at which a refreshed entry ages out
  task automatic ageing_calibrate(int interval);
    int death [TILES];
    int found;
    while (model.reachability.region_start >= 0) @(negedge core_clk);
    for (int t = 0; t < TILES; t++) begin
      push_entry_code(LINKS * t, 1, 2'b01);
      lookup_mode[port_index(t, 0)] = 2;
      lookup_group[port_index(t, 0)] = 1;
      lookup_prio[port_index(t, 0)] = 0;
      death[t] = -1;
    end
    wait_cycles(12);
    found = 0;
    for (int i = 0; i < 4 * interval + 40 && found < TILES; i++) begin
      @(negedge core_clk);
      for (int t = 0; t < TILES; t++) begin
        if (death[t] < 0 && lk_rsp_valid[port_index(t, 0)] === 1'b1 && lk_rsp_mask[16 * port_index(t, 0)] === 1'b0) begin
          string problem;
          death[t] = cycle - 2;
          problem = model.reachability.calibrate(t, death[t]);
          if (problem != "") fail(problem);
          found++;
        end
      end
    end
    if (found < TILES) fail("ageing: a refreshed entry never aged out");
    else progress($sformatf("ageing: ticks of tile 0 at edge %0d plus multiples of %0d", death[0], interval));
  endtask

  function automatic int next_tick(int tile, int after);
    int k;
    k = 0;
    while (model.reachability.window_low(tile, k) <= after) k++;
    return model.reachability.window_low(tile, k);
  endfunction

  task automatic test_ageing();
    int interval;
    depths_hold(0);
    lookup_group_span = GROUPS;
    lookups(1);
    all_ready();
    wait_cycles(40);

    // stop the ticks, then start them at a short interval
    register_write(ADDRESS_AGE, 0);
    wait_cycles(40);
    interval = 24;
    register_write(ADDRESS_AGE, interval);
    wait_cycles(3 * interval);
    ageing_calibrate(interval);

    // every entry of every tile, half of them refreshed half an interval later, looked up in turn
    progress("ageing: every entry of every tile ages out");
    lookup_group_span = GROUPS;
    lookups(4);
    for (int half = 0; half < 2; half++) begin
      for (int l = half; l < CHIP_LINKS; l += 2) begin
        logic [15:0] codes [7];
        int bases [7];
        for (int j = 0; j < 7; j++) begin
          codes[j] = 16'h5555;
          bases[j] = j % ((GROUPS + 7) / 8);
        end
        push_reachability_cell(l, codes, bases);
      end
      wait_cycles(interval / 2);
    end
    wait_cycles(4 * interval);
    lookups(1);

    // entries refreshed at every offset from a tick age out exactly at the third tick
    progress("ageing: entries refreshed at every offset from a tick");
    for (int t = 0; t < TILES; t++) begin
      lookup_mode[port_index(t, 1)] = 2;
      lookup_group[port_index(t, 1)] = 2 + t % 4;
      lookup_prio[port_index(t, 1)] = 1;
    end
    for (int offset = 0; offset < 10; offset++) begin
      for (int t = 0; t < TILES; t++) push_entry_code(LINKS * t + offset, 2 + t % 4, 2'b01);
      wait_cycles(3);
    end
    wait_cycles(4 * interval);

    // a beat and a tick in the same cycle
    progress("ageing: beats acting at the edge of a tick");
    for (int trial = 0; trial < 12; trial++) begin
      int link;
      int group;
      int target;
      logic [15:0] codes [7];
      int bases [7];
      link = 8 + trial % 8;
      group = 8 + trial % 8;
      for (int t = 0; t < TILES; t++) begin
        push_entry_code(LINKS * t + link, group, 2'b01);
        push_entry_code(LINKS * t + link, (group + 1) % GROUPS, 2'b01);
        lookup_mode[port_index(t, 2)] = 2;
        lookup_group[port_index(t, 2)] = group;
        lookup_prio[port_index(t, 2)] = trial % 4;
        lookup_mode[port_index(t, 3)] = 2;
        lookup_group[port_index(t, 3)] = (group + 1) % GROUPS;
        lookup_prio[port_index(t, 3)] = trial % 4;
      end
      wait_cycles(12);

      // aim beat 1 of a new cell at the edge two before the third tick from now
      target = next_tick(0, cycle + 12);
      target = next_tick(0, target);
      target = next_tick(0, target) - 2 + (trial % 3) - 1;
      while (cycle + 2 < target) @(negedge core_clk);
      for (int j = 0; j < 7; j++) begin
        codes[j] = 16'h0000;
        bases[j] = group / 8;
      end
      codes[0] = single_code(group, (trial % 2) ? 2'b10 : 2'b01);
      if ((group + 1) / 8 == group / 8) codes[0][2*((group + 1) % 8) +: 2] = (trial % 4 < 2) ? 2'b11 : 2'b00;
      for (int t = 0; t < TILES; t++) push_reachability_cell(LINKS * t + link, codes, bases);
      wait_cycles(3 * interval + 8);
    end

    // interval writes restart the count
    progress("ageing: interval writes");
    interval = 7;
    register_write(ADDRESS_AGE, interval);
    wait_cycles(3 * interval);
    ageing_calibrate(interval);
    for (int t = 0; t < TILES; t++) push_entry_code(LINKS * t + 2, 3, 2'b01);
    wait_cycles(8 * interval);
    interval = 33;
    register_write(ADDRESS_AGE, interval);
    wait_cycles(3 * interval);
    ageing_calibrate(interval);

    // no ticks once stopped
    register_write(ADDRESS_AGE, 0);
    wait_cycles(60);
    for (int t = 0; t < TILES; t++) push_entry_code(LINKS * t + 4, 5, 2'b01);
    wait_cycles(300);
    for (int t = 0; t < TILES; t++) begin
      lookup_mode[port_index(t, 0)] = 3;
      lookup_group[port_index(t, 0)] = 5;
      lookup_prio[port_index(t, 0)] = 0;
    end
    wait_cycles(3);
    if (lk_rsp_valid[0] !== 1'b1 || lk_rsp_mask[4] !== 1'b1) fail("ageing: an entry aged while ticks were stopped");

    // A change pending at the boundary of the cell whose refresh slot carries its segment, from a few
    // edges before the latest edge that still reaches that cell to a few after it.
    progress("ageing: a pending segment that is also the refresh segment");
    lookups(1);
    for (int trial = 0; trial < 24; trial++) begin
      int launch;
      int segment;
      int sampled;
      int q;
      wait_cell(launch);
      wait_model(launch);
      segment = model.first_alive().refresh_segment_ahead(1);
      q = queue_index(segment / 2, 8 * (segment % 2) + trial % 8, trial % 4);
      sampled = launch + 16 - 9 + (trial % 8) - 5;
      while (cycle + 1 < sampled) @(negedge core_clk);
      toggle_depth(q);
      wait_cycles(40);
    end
    ageing_long_interval();
  endtask

  // An entry left at age 1 by a short interval ages out one long interval after the write.
  // The long interval has bit 13 set, so that the upper bits of the interval count take part.
  task automatic ageing_long_interval();
    int long_interval;
    int tick;
    int requested;
    int acknowledged;
    int low;
    int high;
    int death [TILES];
    int found;
    long_interval = 16'h2000;

    // calibrate a short interval, with no congestion and only the probe ports busy
    progress("ageing: an interval of 8192 cycles");
    lookups(0);
    depths_hold(0);
    register_write(ADDRESS_AGE, 64);
    wait_cycles(3 * 64);
    ageing_calibrate(64);

    // refresh one entry per tile just after a tick
    tick = next_tick(0, cycle + 4);
    while (cycle < tick + 1) @(negedge core_clk);
    for (int t = 0; t < TILES; t++) begin
      push_entry_code(LINKS * t + 6, 7, 2'b01);
      lookup_mode[port_index(t, 1)] = 2;
      lookup_group[port_index(t, 1)] = 7;
      lookup_prio[port_index(t, 1)] = 0;
    end

    // write the long interval between the second and third ticks after the refresh
    tick = next_tick(0, next_tick(0, cycle + 4));
    while (cycle < tick + 2) @(negedge core_clk);
    requested = cycle;
    register_write(ADDRESS_AGE, long_interval);
    acknowledged = last_acknowledge_edge;
    if (acknowledged >= next_tick(0, tick) - 1)
      fail($sformatf("ageing: the interval write was acknowledged at edge %0d, too late to meet the entry at age 1", acknowledged));

    // wait for the entry to age out in every tile
    low = requested + 1 + long_interval - TICK_EARLY;
    high = acknowledged + long_interval + TICK_LATE;
    for (int t = 0; t < TILES; t++) death[t] = -1;
    found = 0;
    while (found < TILES && cycle < high + 8) begin
      @(negedge core_clk);
      for (int t = 0; t < TILES; t++) begin
        if (death[t] < 0 && lk_rsp_valid[port_index(t, 1)] === 1'b1 && lk_rsp_mask[16 * port_index(t, 1) + 6] === 1'b0) begin
          death[t] = cycle - 2;
          found++;
          if (death[t] < low || death[t] > high)
            fail($sformatf("ageing: tile %0d entry aged out at edge %0d, outside the tick window %0d to %0d", t, death[t],
                           low, high));
        end
      end
    end
    if (found < TILES) fail($sformatf("ageing: %0d entries never aged out after an interval of %0d", TILES - found, long_interval));
    else progress($sformatf("ageing: tick %0d edges after the write of AGE_INTERVAL %0d", death[0] - requested, long_interval));
    lookups(0);
  endtask

  // ---------------------------------------------------------------------------
  // test=registers: every register, unmapped and misaligned addresses, control bits
  // ---------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;
    depths_hold(0);
    lookup_group_span = GROUPS;
    lookups(1);
    all_ready();
    wait_cycles(40);

    progress("registers: reset values");
    register_expect(ADDRESS_ID, {16'h4643, 8'(GROUPS), 8'h01});
    register_expect(ADDRESS_CONTROL, 32'h3);
    register_expect(ADDRESS_AGE, 32'h400);
    for (int i = 0; i < 16; i++) register_expect(ADDRESS_THRESHOLD + 4 * i, {22'h0, THRESHOLD_RESET[i % 4]});
    for (int t = 0; t < TILES; t++) begin
      register_expect(ADDRESS_DROPS + 4 * t, 0);
      register_expect(ADDRESS_ERRORS + 4 * t, 0);
    end
    register_read(ADDRESS_CELLS, data);
    register_read(ADDRESS_SEGMENTS, data);

    // a bitmap with a different level in every queue
    progress("registers: bitmap words");
    for (int q = 0; q < CHIP_QUEUES; q++) depth_value[q] = ((q * 7 + q / 64) % 3 == 0) ? 0 : ((q * 7 + q / 64) % 3 == 1) ? 600 : 900;
    wait_cycles(200);
    for (int w = 0; w < 32; w++) register_read(ADDRESS_BITMAP + 4 * w, data);

    // read and write every writable field
    progress("registers: writable fields");
    depths_hold(0);
    wait_cycles(40);
    register_write(ADDRESS_AGE, 32'hffff_ffff);
    register_expect(ADDRESS_AGE, 32'h0000_ffff);
    register_write(ADDRESS_AGE, 32'h0000_1234);
    register_expect(ADDRESS_AGE, 32'h0000_1234);
    for (int i = 0; i < 16; i++) begin
      register_write(ADDRESS_THRESHOLD + 4 * i, 32'hffff_fc00 | (i * 61 + 7));
      register_expect(ADDRESS_THRESHOLD + 4 * i, (i * 61 + 7));
    end
    for (int i = 0; i < 16; i++) register_write(ADDRESS_THRESHOLD + 4 * i, 32'hffff_ffff);
    for (int i = 0; i < 16; i++) register_expect(ADDRESS_THRESHOLD + 4 * i, 32'h3ff);
    for (int i = 0; i < 16; i++) register_write(ADDRESS_THRESHOLD + 4 * i, THRESHOLD_RESET[i % 4]);

    // unmapped and misaligned addresses
    progress("registers: unmapped and misaligned addresses");
    begin
      logic [15:0] unmapped [16] = '{16'h000c, 16'h0018, 16'h003c, 16'h00c0, 16'h00fc, 16'h0180, 16'h0200, 16'h8000,
                                     16'hfffc, 16'h0001, 16'h0006, 16'h0041, 16'h0083, 16'h0102, 16'h0005, 16'h0009};
      for (int i = 0; i < 16; i++) begin
        register_write(unmapped[i], 32'hffff_ffff);
        register_expect(unmapped[i], 32'h0);
      end
      register_expect(ADDRESS_CONTROL, 32'h3);
      register_expect(ADDRESS_AGE, 32'h1234);
      register_expect(ADDRESS_THRESHOLD, 32'd512);
    end

    // accesses back to back
    progress("registers: accesses back to back");
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 0) register_write(ADDRESS_THRESHOLD + 4 * (i % 16), THRESHOLD_RESET[i % 4]);
      else register_read(ADDRESS_BITMAP + 4 * i, data);
    end

    // broadcast off: the cell in flight completes and the counters stop
    progress("registers: broadcast off and on");
    register_write(ADDRESS_CONTROL, 32'h2);
    wait_cycles(100);
    register_read(ADDRESS_CELLS, data);
    register_read(ADDRESS_SEGMENTS, data);
    for (int q = 0; q < 64; q++) depth_value[q] = 900;
    wait_cycles(100);
    register_write(ADDRESS_CONTROL, 32'h3);
    wait_cycles(200);

    // refresh off: slots A, B and C take pending segments
    progress("registers: refresh off and on");
    register_write(ADDRESS_CONTROL, 32'h1);
    wait_cycles(60);
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < 5; s++) toggle_depth(QUEUES * s + round);
      wait_cycles(50);
    end
    for (int round = 0; round < 12; round++) begin
      for (int q = 0; q < CHIP_QUEUES; q++) begin
        depth_mode[q] = ($urandom_range(15) < round % 4) ? 1 : 0;
        depth_low[q] = 300;
        depth_high[q] = 900;
      end
      wait_cycles(30);
      depths_hold(0);
      wait_cycles(10 + round % 8);
    end
    wait_cycles(60);
    register_write(ADDRESS_CONTROL, 32'h3);
    wait_cycles(100);
    register_write(ADDRESS_CONTROL, 32'hffff_fffc);
    register_expect(ADDRESS_CONTROL, 32'h0);
    wait_cycles(40);
    register_write(ADDRESS_CONTROL, 32'hffff_ffff);
    register_expect(ADDRESS_CONTROL, 32'h3);
    wait_cycles(100);

    // counters with some drops and errors
    progress("registers: counters");
    for (int l = 0; l < 40; l++) stall_left[l * 3] = 20;
    for (int l = 0; l < 24; l++) push_beat(l * 5, 1'b0, $urandom());
    wait_cycles(120);
    for (int t = 0; t < TILES; t++) begin
      register_read(ADDRESS_DROPS + 4 * t, data);
      register_read(ADDRESS_ERRORS + 4 * t, data);
    end
    register_read(ADDRESS_CELLS, data);
    register_read(ADDRESS_SEGMENTS, data);
    register_write(ADDRESS_AGE, 32'h400);
  endtask

  // ---------------------------------------------------------------------------
  // test=resets: each reset alone and together, at their minimum lengths
  // ---------------------------------------------------------------------------

  // Accesses on every port around the edge at which the core leaves reset
  task automatic first_cycle_accesses(int exit);
    // lookups at exit-1 are ignored, at exit answered with a zero mask
    while (cycle + 1 < exit - 1) @(negedge core_clk);
    lookup_mode[0] = 3;
    lookup_group[0] = 0;
    lookup_prio[0] = 0;
    receive_script[0].delete();
    receive_script[1].delete();
    push_beat(0, 1'b1, 32'h2000_0000);
    for (int j = 0; j < 7; j++) push_beat(0, 1'b0, reachability_beat(0, 16'h5555));
    push_idle(1, 1);
    push_beat(1, 1'b1, 32'h2000_0000);
    for (int j = 0; j < 7; j++) push_beat(1, 1'b0, reachability_beat(0, 16'h5555));
    depth_mode[queue_index(0, 2, 1)] = 0;
    depth_mode[queue_index(0, 3, 1)] = 0;
    depth_value[queue_index(0, 2, 1)] = 900;
    depth_value[queue_index(0, 3, 1)] = 450;
    @(negedge core_clk);
    lookup_mode[1] = 3;
    lookup_group[1] = 0;
    lookup_prio[1] = 1;
    depth_value[queue_index(0, 2, 1)] = 450;
    depth_value[queue_index(0, 3, 1)] = 900;
    @(negedge core_clk);
    depth_value[queue_index(0, 3, 1)] = 700;
    for (int i = 0; i < 12; i++) begin
      @(negedge core_clk);
      lookup_mode[2] = 3;
      lookup_group[2] = 0;
      lookup_prio[2] = 1;
    end
  endtask

  task automatic traffic_for_resets();
    depths_hold(0);
    for (int q = 0; q < CHIP_QUEUES; q += 3) begin
      depth_mode[q] = 1;
      depth_low[q] = 0;
      depth_high[q] = 1023;
    end
    receive_status_percent = 30;
    summary_percent = 10;
    for (int l = 0; l < CHIP_LINKS; l += 2) receive_auto[l] = 1'b1;
    lookup_group_span = GROUPS + 2;
    lookups(1);
    for (int l = 0; l < CHIP_LINKS - 1; l++) begin
      ready_mode[l] = 1;
      ready_percent[l] = 90;
    end
  endtask

  task automatic quiet_for_sweep();
    receive_drain();
    depths_hold(0);
    lookups(0);
    all_ready();
  endtask

  // One access, with a reset started at an offset from its request, and the register read back after it
  task automatic reset_during_access(int kind, int offset, int index, int value);
    logic [31:0] data;
    string when;
    string reset_name;
    string access_name;
    fork
      if (offset % 4 == 3) register_read(ADDRESS_THRESHOLD + 4 * index, data);
      else register_write(ADDRESS_THRESHOLD + 4 * index, value);
      begin
        if (kind == 1) begin
          repeat (offset) @(posedge reg_clk);
          register_reset(4);
        end else begin
          wait_cycles(offset);
          if (kind == 0) core_reset(16);
          else begin
            core_reset(16);
            fork
              register_reset(4);
            join_none
          end
        end
      end
    join
    wait_core_reset_done();
    wait_cycles(40);
    if (kind == 1) when = "";
    else if (last_acknowledge_edge < core_reset_sampled_low + 5) when = ", acknowledged before the core reset";
    else if (last_acknowledge_edge <= core_reset_sampled_high + 4) when = ", acknowledged in the core reset";
    else when = ", acknowledged after the core reset";
    register_read(ADDRESS_THRESHOLD + 4 * index, data);
    reset_name = "both resets";
    if (kind == 0) reset_name = "rst_n";
    if (kind == 1) reset_name = "reg_rst_n";
    access_name = "write";
    if (offset % 4 == 3) access_name = "read";
    progress($sformatf("resets: %s %0d cycles into a %s of THRESHOLD[%0d]%s, read back %0d", reset_name, offset, access_name,
                       index, when, data));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int exit;
    traffic_for_resets();
    wait_cycles(300);

    // core reset alone, in mid-traffic, with accesses on every port as it ends
    progress("resets: rst_n alone in mid-traffic");
    core_reset(16);
    exit = core_reset_sampled_low + 16 + 5;
    fork
      first_cycle_accesses(exit);
      begin
        while (cycle + 2 < exit) @(negedge core_clk);
        register_read(ADDRESS_THRESHOLD, data);
      end
    join
    wait_cycles(200);

    // register reset alone, in mid-traffic and in the middle of an access
    progress("resets: reg_rst_n alone in mid-traffic");
    fork
      register_write(ADDRESS_CONTROL, 3);
      begin
        repeat (3) @(posedge reg_clk);
        register_reset(4);
      end
    join
    register_expect(ADDRESS_CONTROL, 3);
    register_reset(4);
    register_expect(ADDRESS_ID, {16'h4643, 8'(GROUPS), 8'h01});
    wait_cycles(100);

    // both together
    progress("resets: rst_n and reg_rst_n together");
    fork
      core_reset(16);
      register_reset(4);
    join
    exit = core_reset_sampled_low + 16 + 5;
    first_cycle_accesses(exit);
    register_expect(ADDRESS_THRESHOLD + 4, 384);
    wait_cycles(200);

    // a reset started in each cycle of a register write
    progress("resets: rst_n in each cycle of a register access");
    quiet_for_sweep();
    for (int offset = 0; offset < 48; offset++) reset_during_access(0, offset, offset % 16, 100 + offset);
    progress("resets: reg_rst_n in each reg_clk cycle of a register access");
    for (int offset = 0; offset < 14; offset++) reset_during_access(1, offset, offset % 16, 200 + offset);
    progress("resets: both resets in each cycle of a register access");
    for (int offset = 0; offset < 48; offset += 3) reset_during_access(2, offset, offset % 16, 300 + offset);

    // traffic again after all of it
    traffic_for_resets();
    wait_cycles(300);
    quiet_for_sweep();
    wait_cycles(60);
    for (int t = 0; t < TILES; t++) register_read(ADDRESS_ERRORS + 4 * t, data);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  task automatic run_test();
    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "stalls": test_stalls();
      "receive": test_receive();
      "refresh": test_refresh();
      "thresholds": test_thresholds();
      "ageing": test_ageing();
      "registers": test_registers();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  task automatic watchdog();
    #(400000.0 * core_period);
    $display("BENCH FAIL: watchdog expired at edge %0d", cycle);
    $error("watchdog expired");
    $finish;
  endtask

  task automatic core_clock();
    forever begin
      #(core_period / 2);
      core_clk = ~core_clk;
    end
  endtask

  task automatic register_clock();
    #(register_phase);
    forever begin
      #(register_period / 2);
      reg_clk = ~reg_clk;
    end
  endtask

  initial begin
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // reg_clk drifts against core_clk in the reset runs, so that resets meet every phase of a transfer
    register_period = (test_name == "resets") ? 4.0 * (1.0 + 0.003 * seed) : 4.0;
    register_phase = 0.137 + 0.061 * (seed % 5);

    core_clk = 1'b0;
    reg_clk = 1'b0;
    cycle = 0;
    model = new();
    scan_en = 1'b0;
    scan_in = '0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    driven = '{rst_n: 1'b0, default: '0};
    rst_n = 1'b0;
    qd_depth = '0;
    rx_valid = '0;
    rx_sop = '0;
    rx_data = '0;
    lk_req_valid = '0;
    lk_req_group = '0;
    lk_req_prio = '0;
    tx_ready = '1;
    core_reset_left = 0;
    core_reset_sampled_low = 1;
    core_reset_sampled_high = 0;
    core_reset_entry_time = 0;
    register_edges = 0;
    register_edge_core = 0;
    register_ack_seen = 1'b0;
    register_reset_sampled_low = 0;
    register_reset_sampled_high = 0;
    register_reset_previous = 1'b1;
    core_reset_recent_edge = -100;
    request_first_sample = -1;
    request_low_sample = -1;
    request_sampled = 1'b0;
    last_acknowledge_edge = 0;
    ack_previous = 1'b0;
    rdata_previous = '0;
    receive_status_percent = 40;
    summary_percent = 15;
    receive_beats_sent = 0;
    lookup_group_span = GROUPS;
    last_reference_sop = 0;
    longest_cell_interval = 0;
    figure_cell_interval = 0;
    figure_rx_beats = 0;
    figure_depth_to_cell = 0;
    figure_beat_to_lookup = 0;
    figure_lookup = 0;
    for (int q = 0; q < CHIP_QUEUES; q++) begin
      depth_value[q] = 0;
      depth_mode[q] = 0;
      depth_low[q] = 0;
      depth_high[q] = 1023;
    end
    for (int l = 0; l < CHIP_LINKS; l++) begin
      receive_auto[l] = 1'b0;
      ready_mode[l] = 0;
      ready_percent[l] = 100;
      ready_period[l] = 1;
      stall_left[l] = 0;
      offered_beat[l] = 0;
      for (int i = 0; i < 16; i++) sop_edge[l][i] = -1;
    end
    for (int p = 0; p < CHIP_PORTS; p++) begin
      lookup_mode[p] = 0;
      lookup_group[p] = 0;
      lookup_prio[p] = 0;
    end
    progress($sformatf("test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, core_period, register_period));
    fork
      core_clock();
      register_clock();
      run_test();
      watchdog();
    join_none
  end

endmodule
