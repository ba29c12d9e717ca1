Release 1.1 testbench: link fault flags in the model, test=faults, and version 2

--- a/tb/fcu_model_pkg.sv
+++ b/tb/fcu_model_pkg.sv
@@ -65,6 +65,7 @@
   localparam logic [15:0] ADDRESS_DROPS = 16'h0080;
   localparam logic [15:0] ADDRESS_ERRORS = 16'h00A0;
   localparam logic [15:0] ADDRESS_BITMAP = 16'h0100;
+  localparam logic [31:0] IDENTITY = {16'h4643, 8'(GROUPS), 8'h02};
 
   // port values of one core_clk edge: inputs sampled at it, outputs registered at it
   typedef struct {
@@ -608,6 +609,7 @@
     bit valid;
     logic [15:0] mask;
     logic [15:0] known;
+    logic [15:0] faulty;
     int tile;
     int group;
     int prio;
@@ -670,6 +672,7 @@
     // receive side
     receive_link receivers [CHIP_LINKS];
     logic [7:0] peer_summary [CHIP_LINKS];
+    bit link_fault [CHIP_LINKS];
     mask_table reachability;
     lookup_expectation expected [RING][CHIP_PORTS];
 
@@ -791,6 +794,7 @@
         peers[l].received = 0;
         peers[l].discarded = 0;
         peer_summary[l] = '0;
+        link_fault[l] = 1'b0;
       end
       reachability.clear(edge_index);
       reachability.interval = AGE_RESET;
@@ -1072,18 +1076,20 @@
       for (int l = 0; l < CHIP_LINKS; l++) begin
         logic [31:0] data;
         bit event_seen;
+        bit framing;
         if (sampled.rx_valid[l] !== 1'b1) continue;
         data = sampled.rx_data[32*l +: 32];
         event_seen = 1'b0;
+        framing = 1'b0;
         if (sampled.rx_sop[l] === 1'b1) begin
-          if (receivers[l].open) event_seen = 1'b1;
+          if (receivers[l].open) framing = 1'b1;
           receivers[l].open = 1'b1;
           receivers[l].kind = data[31:28];
           receivers[l].next = 1;
           receivers[l].parity = data;
-          if (receivers[l].kind != 1 && receivers[l].kind != 2) event_seen = 1'b1;
+          if (receivers[l].kind != 1 && receivers[l].kind != 2) framing = 1'b1;
         end else if (!receivers[l].open) begin
-          event_seen = 1'b1;
+          framing = 1'b1;
         end else begin
           int beat_index;
           beat_index = receivers[l].next;
@@ -1101,6 +1107,7 @@
               receivers[l].parity ^= data;
             end else if (data[31:8] == check_field(receivers[l].parity, data[7:0])) begin
               peer_summary[l] = data[7:0];
+              link_fault[l] = 1'b0;
             end else begin
               event_seen = 1'b1;
             end
@@ -1108,7 +1115,10 @@
           receivers[l].next++;
           if (beat_index == 7) receivers[l].open = 1'b0;
         end
-        if (event_seen) errors_total[l / LINKS]++;
+
+        // A failed check is an error event but leaves the fault flag, since a busy peer inverts it on purpose.
+        if (framing) link_fault[l] = 1'b1;
+        if (event_seen || framing) errors_total[l / LINKS]++;
       end
     endfunction
 
@@ -1124,6 +1134,7 @@
         item.valid = (now.lookup_valid[p] === 1'b1);
         item.mask = '0;
         item.known = '1;
+        item.faulty = '0;
         item.tile = p / PORTS;
         item.group = now.lookup_group[6*p +: 6];
         item.prio = now.lookup_prio[2*p +: 2];
@@ -1133,7 +1144,8 @@
             bit congested;
             congested = levels[item.tile][2*(4*l + item.prio) + 1] || peer_summary[LINKS*item.tile + l][2*item.prio + 1];
             reachable = reachability.reach(item.tile, item.group, l, x);
-            if (congested || reachable == 0) begin
+            item.faulty[l] = link_fault[LINKS*item.tile + l];
+            if (congested || link_fault[LINKS*item.tile + l] || reachable == 0) begin
               item.mask[l] = 1'b0;
             end else if (reachable == 1) begin
               item.mask[l] = 1'b1;
@@ -1164,8 +1176,8 @@
         if (!item.valid) continue;
         mask = now.response_mask[16*p +: 16];
         if (((mask ^ item.mask) & item.known) != 0 || $isunknown(mask))
-          report(x, $sformatf("lookup port %0d (group %0d, priority %0d, sampled at edge %0d): mask %04h, expected %04h (checked bits %04h)",
-                              p, item.group, item.prio, x - 2, mask, item.mask, item.known));
+          report(x, $sformatf("lookup port %0d (group %0d, priority %0d, sampled at edge %0d): mask %04h, expected %04h (checked bits %04h, faulty links %04h)",
+                              p, item.group, item.prio, x - 2, mask, item.mask, item.known, item.faulty));
       end
     endfunction
 
@@ -1586,10 +1598,8 @@
           matched = (value == 0);
           expectation = "0 (misaligned)";
         end else if (address == ADDRESS_ID) begin
-          logic [31:0] id;
-          id = {16'h4643, 8'(GROUPS), 8'h01};
-          matched = (value == id);
-          expectation = $sformatf("%08h", id);
+          matched = (value == IDENTITY);
+          expectation = $sformatf("%08h", IDENTITY);
         end else if (address == ADDRESS_CONTROL || address == ADDRESS_AGE ||
                      (address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + 64)) begin
           expectation = "no value, since the access executes outside its window";
--- a/tb/fcu_tb.sv
+++ b/tb/fcu_tb.sv
@@ -106,9 +106,10 @@
   int depth_low [CHIP_QUEUES];
   int depth_high [CHIP_QUEUES];
 
-  // receive beats
+  // receive beats, and links whose peer is another link of the chip
   receive_beat receive_script [CHIP_LINKS][$];
   bit receive_auto [CHIP_LINKS];
+  int loop_source [CHIP_LINKS];
   int receive_status_percent;
   int summary_percent;
   longint receive_beats_sent;
@@ -422,6 +423,14 @@
     // transmit ready
     for (int l = 0; l < CHIP_LINKS; l++) next.tx_ready[l] = next_ready(l);
 
+    // A looped link receives each beat that its source transfers at the next edge, one cycle later.
+    for (int l = 0; l < CHIP_LINKS; l++) begin
+      int source;
+      source = loop_source[l];
+      if (source >= 0 && tx_valid[source] === 1'b1 && next.tx_ready[source])
+        push_beat(l, tx_sop[source] === 1'b1, tx_data[32*source +: 32]);
+    end
+
     driven = next;
     rst_n = next.rst_n;
     qd_depth = next.depth;
@@ -1206,6 +1215,8 @@
     end
     wait_cycles(20);
 
+    // A framing error leaves the link out of every lookup, so each such case ends with a matching status cell
+    // that lets the lookups show the table again.
     progress("receive: stray beats, bad types, new sop inside a cell, check mismatch");
     for (int l = 0; l < CHIP_LINKS; l++) begin
       int tile;
@@ -1216,6 +1227,7 @@
           push_beat(l, 1'b0, $urandom());
           push_idle(l, 2);
           push_beat(l, 1'b0, $urandom());
+          push_status_cell(l, 8'h00, 1'b0);
         end
         // a cell of another type, then a stray beat
         1: begin
@@ -1225,6 +1237,7 @@
           push_beat(l, 1'b1, first);
           for (int j = 1; j < 8; j++) push_beat(l, 1'b0, $urandom());
           push_beat(l, 1'b0, $urandom());
+          push_status_cell(l, 8'h00, 1'b0);
         end
         // withdrawals of an unfinished reachability cell stay in effect
         2: begin
@@ -1235,6 +1248,7 @@
           push_beat(l, 1'b1, 32'h2000_0000);
           for (int j = 0; j < 3; j++) push_beat(l, 1'b0, reachability_beat(bases[j], codes[j]));
           push_random_reachability(l);
+          push_status_cell(l, 8'h00, 1'b0);
         end
         // a check mismatch, then a good summary
         3: begin
@@ -1257,6 +1271,7 @@
           push_beat(l, 1'b0, $urandom());
           push_beat(l, 1'b1, 32'h5000_0000);
           for (int j = 1; j < 8; j++) push_beat(l, 1'b0, $urandom());
+          push_status_cell(l, 8'h00, 1'b0);
         end
         // codes for the highest groups, at or above NUM_GROUPS in the planned size
         6: begin
@@ -1784,7 +1799,7 @@
     wait_cycles(40);
 
     progress("registers: reset values");
-    register_expect(ADDRESS_ID, {16'h4643, 8'(GROUPS), 8'h01});
+    register_expect(ADDRESS_ID, IDENTITY);
     register_expect(ADDRESS_CONTROL, 32'h3);
     register_expect(ADDRESS_AGE, 32'h400);
     for (int i = 0; i < 16; i++) register_expect(ADDRESS_THRESHOLD + 4 * i, {22'h0, THRESHOLD_RESET[i % 4]});
@@ -2025,7 +2040,7 @@
     join
     register_expect(ADDRESS_CONTROL, 3);
     register_reset(4);
-    register_expect(ADDRESS_ID, {16'h4643, 8'(GROUPS), 8'h01});
+    register_expect(ADDRESS_ID, IDENTITY);
     wait_cycles(100);
 
     // both together
@@ -2057,6 +2072,508 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // test=faults: link fault flags against framing errors, failed checks and resets
+  // ---------------------------------------------------------------------------
+
+  typedef struct {
+    string check;
+    int link;
+    int sampled;
+    bit selected;
+  } selection_check;
+
+  selection_check selection_checks [$];
+  int selection_checked;
+  int fault_tiles [2] = '{0, 5};
+
+  function automatic void push_refresh_all(int link);
+    logic [15:0] codes [7];
+    int bases [7];
+    for (int j = 0; j < 7; j++) begin
+      codes[j] = 16'h5555;
+      bases[j] = j % ((GROUPS + 7) / 8);
+    end
+    push_reachability_cell(link, codes, bases);
+  endfunction
+
+  // a reachability cell that changes no entry
+  function automatic void push_quiet_reachability(int link, int beats);
+    logic [31:0] first;
+    first = $urandom();
+    first[31:28] = 4'h2;
+    push_beat(link, 1'b1, first);
+    for (int j = 1; j < beats; j++) push_beat(link, 1'b0, reachability_beat(j % 4, 16'h0000));
+  endfunction
+
+  function automatic string framing_name(int kind);
+    case (kind)
+      0: return "stray beat";
+      1: return "beat 0 of an unknown type";
+      default: return "new start inside an open cell";
+    endcase
+  endfunction
+
+  // Queue a framing error behind the link's script, and return the offset of the beat that sets the flag
+  function automatic int push_framing_error(int link, int kind);
+    int offset;
+    logic [31:0] first;
+    offset = receive_script[link].size();
+    case (kind)
+      0: push_beat(link, 1'b0, $urandom());
+      1: begin
+        int pick;
+        pick = $urandom_range(13);
+        first = $urandom();
+        first[31:28] = (pick == 0) ? 4'h0 : 4'(pick + 2);
+        push_beat(link, 1'b1, first);
+        for (int j = 1; j < 8; j++) push_beat(link, 1'b0, $urandom());
+      end
+      default: begin
+        int opened;
+        opened = 1 + $urandom_range(6);
+        if ($urandom_range(1)) begin
+          first = $urandom();
+          first[31:28] = 4'h1;
+          push_beat(link, 1'b1, first);
+          for (int j = 1; j < opened; j++) push_beat(link, 1'b0, $urandom());
+        end else begin
+          push_quiet_reachability(link, opened);
+        end
+        offset += opened;
+        push_quiet_reachability(link, 8);
+      end
+    endcase
+    return offset;
+  endfunction
+
+  // Queue a flow-status cell whose check matches, and return the offset of its beat 7
+  function automatic int push_clearing_cell(int link);
+    int offset;
+    offset = receive_script[link].size() + 7;
+    push_status_cell(link, 8'h00, 1'b0);
+    return offset;
+  endfunction
+
+  function automatic int push_failing_cell(int link);
+    int offset;
+    offset = receive_script[link].size() + 7;
+    push_status_cell(link, 8'h00, 1'b1);
+    return offset;
+  endfunction
+
+  function automatic void expect_selected(string check, int link, int sampled, bit selected);
+    selection_check item;
+    item.check = check;
+    item.link = link;
+    item.sampled = sampled;
+    item.selected = selected;
+    selection_checks.push_back(item);
+  endfunction
+
+  // Judge the queued expectations in edge order, on every port of the link's tile. Each port looks up a
+  // reachable group of an uncongested priority, so that its mask bit shows the flag alone.
+  task automatic settle_selections();
+    while (selection_checks.size() > 0) begin
+      int first;
+      selection_check item;
+      port_record response;
+      int tile;
+      first = 0;
+      foreach (selection_checks[i]) if (selection_checks[i].sampled < selection_checks[first].sampled) first = i;
+      item = selection_checks[first];
+      selection_checks.delete(first);
+      while (cycle < item.sampled + 3) @(negedge core_clk);
+      if (cycle > item.sampled + RING - 2) begin
+        fail($sformatf("testbench: the lookup sampled at edge %0d is no longer recorded", item.sampled));
+        continue;
+      end
+      response = model.records[ring_slot(item.sampled + 2)];
+      tile = item.link / LINKS;
+      for (int port = PORTS * tile; port < PORTS * tile + PORTS; port++) begin
+        selection_checked++;
+        if (response.response_valid[port] !== 1'b1 || response.response_mask[16*port + item.link % LINKS] !== item.selected)
+          fail($sformatf("faults: %s: lookup port %0d sampled at edge %0d: valid %b, link %0d bit %b, expected %b", item.check,
+                         port, item.sampled, response.response_valid[port], item.link,
+                         response.response_mask[16*port + item.link % LINKS], item.selected));
+      end
+    end
+  endtask
+
+  // Check every response of a tile's ports against a fixed mask for some cycles
+  task automatic hold_selection(string check, int tile, logic [15:0] selected, int cycles);
+    int failed;
+    failed = 0;
+    repeat (cycles) begin
+      @(negedge core_clk);
+      for (int port = PORTS * tile; port < PORTS * tile + PORTS; port++) begin
+        selection_checked++;
+        if (lk_rsp_valid[port] !== 1'b1 || lk_rsp_mask[16*port +: 16] !== selected) begin
+          failed++;
+          if (failed <= 4)
+            fail($sformatf("faults: %s: lookup port %0d answered at edge %0d: valid %b mask %04h, expected %04h", check, port,
+                           cycle, lk_rsp_valid[port], lk_rsp_mask[16*port +: 16], selected));
+        end
+      end
+    end
+  endtask
+
+  task automatic read_errors(int tile, output logic [31:0] count);
+    wait_cycles(40);
+    register_read(ADDRESS_ERRORS + 4 * tile, count);
+    @(negedge core_clk);
+  endtask
+
+  // Tiles 0 and 5 look up fixed groups on every port, with every entry reachable and the ticks stopped
+  task automatic fault_setup();
+    depths_hold(0);
+    all_ready();
+    lookup_group_span = GROUPS;
+    lookups(1);
+    foreach (fault_tiles[i]) begin
+      for (int port = 0; port < PORTS; port++) begin
+        lookup_mode[port_index(fault_tiles[i], port)] = 2;
+        lookup_group[port_index(fault_tiles[i], port)] = (3 + 8 * port + i) % GROUPS;
+        lookup_prio[port_index(fault_tiles[i], port)] = (port + i) % 4;
+      end
+    end
+    register_write(ADDRESS_AGE, 0);
+    wait_cycles(20);
+    for (int l = 0; l < CHIP_LINKS; l++) push_refresh_all(l);
+    wait_cycles(20);
+  endtask
+
+  // E4: each kind of framing error sets the flag for lookups from b+2, and a matching cell clears it from b+2
+  task automatic fault_phase_edges();
+    for (int kind = 0; kind < 3; kind++) begin
+      progress($sformatf("faults: %s sets the flag, a matching type 1 cell clears it", framing_name(kind)));
+      for (int i = 0; i < LINKS; i++) begin
+        foreach (fault_tiles[t]) begin
+          int link;
+          int variant;
+          int set_edge;
+          int clear_edge;
+          link = LINKS * fault_tiles[t] + i;
+          variant = (kind + t) % 3;
+          set_edge = cycle + 1 + push_framing_error(link, variant);
+          push_idle(link, i % 3);
+          clear_edge = cycle + 1 + push_clearing_cell(link);
+          expect_selected({framing_name(variant), ", before the set edge"}, link, set_edge + 1, 1'b1);
+          expect_selected({framing_name(variant), ", from the set edge"}, link, set_edge + 2, 1'b0);
+          expect_selected("matching type 1 cell, before the clear edge", link, clear_edge + 1, 1'b0);
+          expect_selected("matching type 1 cell, from the clear edge", link, clear_edge + 2, 1'b1);
+        end
+        settle_selections();
+        wait_cycles(1 + i % 4);
+      end
+    end
+  endtask
+
+  // E5 and failed checks: a type 2 cell and a failing type 1 cell keep the flag, a failing check sets none
+  task automatic fault_phase_checks();
+    logic [31:0] earlier [2];
+    logic [31:0] later [2];
+    progress("faults: type 2 cells and failed checks on flagged and clear links");
+    foreach (fault_tiles[t]) read_errors(fault_tiles[t], earlier[t]);
+    for (int i = 0; i < LINKS; i++) begin
+      foreach (fault_tiles[t]) begin
+        int link;
+        int set_edge;
+        int reachability_edge;
+        int failing_edge;
+        int clear_edge;
+        int healthy_edge;
+        link = LINKS * fault_tiles[t] + i;
+        set_edge = cycle + 1 + push_framing_error(link, (i + t) % 3);
+        push_idle(link, 1);
+        reachability_edge = cycle + 1 + receive_script[link].size() + 7;
+        push_refresh_all(link);
+        failing_edge = cycle + 1 + push_failing_cell(link);
+        push_idle(link, 2);
+        clear_edge = cycle + 1 + push_clearing_cell(link);
+        healthy_edge = cycle + 1 + push_failing_cell(link);
+        expect_selected("framing error", link, set_edge + 2, 1'b0);
+        for (int d = 1; d <= 3; d++) expect_selected("E5, type 2 cell on a flagged link", link, reachability_edge + d, 1'b0);
+        for (int d = 1; d <= 3; d++) expect_selected("failed check on a flagged link", link, failing_edge + d, 1'b0);
+        expect_selected("matching type 1 cell, before the clear edge", link, clear_edge + 1, 1'b0);
+        expect_selected("matching type 1 cell, from the clear edge", link, clear_edge + 2, 1'b1);
+        for (int d = 1; d <= 3; d++) expect_selected("E1, failed check on a clear link", link, healthy_edge + d, 1'b1);
+      end
+      settle_selections();
+    end
+    foreach (fault_tiles[t]) begin
+      read_errors(fault_tiles[t], later[t]);
+      if (later[t] - earlier[t] != 3 * LINKS)
+        fail($sformatf("faults: ERROR_COUNT[%0d] rose by %0d over %0d framing errors and %0d failed checks", fault_tiles[t],
+                       later[t] - earlier[t], LINKS, 2 * LINKS));
+      progress($sformatf("faults: ERROR_COUNT[%0d] rose by %0d over %0d framing errors and %0d failed checks", fault_tiles[t],
+                         later[t] - earlier[t], LINKS, 2 * LINKS));
+    end
+  endtask
+
+  // E1: links of tile 0 receive what links of tile 1 transmit, under stalls that invalidate cells
+  task automatic fault_phase_busy_peer();
+    int sources [4] = '{16, 19, 22, 25};
+    int sinks [4] = '{1, 6, 11, 12};
+    int invalidated [4];
+    int skipped [4];
+    int finding_cases;
+    logic [31:0] earlier;
+    logic [31:0] later;
+    int total;
+    int joined;
+    bit busy;
+    progress("faults: E1, peers that invalidate cells under stalls");
+    read_errors(0, earlier);
+    wait_model(cycle);
+    foreach (sources[i]) begin
+      invalidated[i] = model.transmitters[sources[i]].invalidated;
+      skipped[i] = model.transmitters[sources[i]].skipped;
+    end
+
+    // join each pair at a cell boundary of its source
+    joined = 0;
+    while (joined < 4) begin
+      @(negedge core_clk);
+      foreach (sources[i])
+        if (loop_source[sinks[i]] < 0 && tx_valid[sources[i]] === 1'b1 && tx_sop[sources[i]] === 1'b1) begin
+          loop_source[sinks[i]] = sources[i];
+          joined++;
+        end
+    end
+    foreach (sources[i]) ready_mode[sources[i]] = 3;
+
+    busy = 1'b1;
+    finding_cases = 0;
+    fork
+      begin
+        // Source 0 stalls 4 cycles at beat 6, so that it starts the next cell at the last edge the start rule
+        // allows, 5 beats behind the stream, and then 12 cycles at beat 3 of that cell. An 11-cycle stall there
+        // still loads its next beat at the edge that overwrites it, so 12 is the shortest that invalidates.
+        // The other sources stall 15 to 24 cycles once in a cell.
+        for (int round = 0; round < 8; round++) begin
+          bit armed [4];
+          int before_round;
+          int late_cell;
+          wait_model(cycle);
+          before_round = model.transmitters[sources[0]].invalidated;
+          foreach (armed[i]) armed[i] = 1'b0;
+          while (!armed[0] || !armed[1] || !armed[2] || !armed[3]) begin
+            @(negedge core_clk);
+            foreach (armed[i]) begin
+              if (!armed[i] && tx_valid[sources[i]] === 1'b1 && tx_sop[sources[i]] === 1'b1 && stall_left[sources[i]] == 0) begin
+                stall_trigger trigger;
+                if (i == 0) begin
+                  late_cell = (tx_data[32*sources[i] + 24 +: 4] + 1) % 16;
+                  trigger.beat = 6;
+                  trigger.length = 4;
+                  stall_triggers[sources[i]].push_back(trigger);
+                  trigger.beat = 3;
+                  trigger.length = 12;
+                  stall_triggers[sources[i]].push_back(trigger);
+                end else begin
+                  trigger.beat = (round + 3 * i) % 7;
+                  trigger.length = 15 + (round * 5 + i) % 10;
+                  stall_triggers[sources[i]].push_back(trigger);
+                end
+                armed[i] = 1'b1;
+              end
+            end
+          end
+          wait_cycles(56);
+          wait_model(cycle);
+          if (model.transmitters[sources[0]].invalidated > before_round &&
+              sop_edge[sources[0]][late_cell] - sop_edge[REFERENCE_LINK][late_cell] == 4) finding_cases++;
+        end
+        busy = 1'b0;
+      end
+      begin
+        int failed;
+        failed = 0;
+        while (busy) begin
+          @(negedge core_clk);
+          for (int port = 0; port < PORTS; port++) begin
+            selection_checked++;
+            if (lk_rsp_valid[port] !== 1'b1 || lk_rsp_mask[16*port +: 16] !== 16'hffff) begin
+              failed++;
+              if (failed <= 4)
+                fail($sformatf("faults: E1, busy peers: lookup port %0d answered at edge %0d: valid %b mask %04h, expected ffff", port,
+                               cycle, lk_rsp_valid[port], lk_rsp_mask[16*port +: 16]));
+            end
+          end
+        end
+      end
+    join
+
+    // part each pair at its next cell boundary
+    all_ready();
+    while (joined > 0) begin
+      @(negedge core_clk);
+      foreach (sources[i])
+        if (loop_source[sinks[i]] >= 0 && tx_valid[sources[i]] === 1'b1 && tx_sop[sources[i]] === 1'b1) begin
+          loop_source[sinks[i]] = -1;
+          joined--;
+        end
+    end
+    receive_drain();
+    read_errors(0, later);
+    wait_model(cycle);
+    total = 0;
+    foreach (sources[i]) begin
+      invalidated[i] = model.transmitters[sources[i]].invalidated - invalidated[i];
+      skipped[i] = model.transmitters[sources[i]].skipped - skipped[i];
+      total += invalidated[i];
+      progress($sformatf("faults: link %0d to link %0d: %0d cells invalidated, %0d skipped", sources[i], sinks[i],
+                         invalidated[i], skipped[i]));
+    end
+    progress($sformatf("faults: a cell started 5 beats behind was invalidated in %0d of 8 rounds", finding_cases));
+    if (finding_cases < 8 || total < 30)
+      fail($sformatf("faults: the busy peers invalidated %0d cells, %0d of 8 started 5 beats behind; the test meant more", total,
+                     finding_cases));
+    if (later - earlier != total)
+      fail($sformatf("faults: ERROR_COUNT[0] rose by %0d over %0d invalidated cells", later - earlier, total));
+    progress($sformatf("faults: ERROR_COUNT[0] rose by %0d over %0d invalidated cells, and no link left the lookups", later - earlier,
+                       total));
+  endtask
+
+  // Framing errors of every kind on twelve links of a tile at one edge, and a clearing beat 7 on another
+  task automatic fault_phase_same_edge();
+    logic [31:0] earlier [2];
+    logic [31:0] later [2];
+    int edge_index;
+    progress("faults: framing errors on 12 links and a clear on a 13th at one edge, in tiles 0 and 5");
+    foreach (fault_tiles[t]) void'(push_framing_error(LINKS * fault_tiles[t] + 12, 0));
+    foreach (fault_tiles[t]) read_errors(fault_tiles[t], earlier[t]);
+    edge_index = cycle + 8;
+    foreach (fault_tiles[t]) begin
+      for (int i = 0; i < 13; i++) begin
+        int link;
+        link = LINKS * fault_tiles[t] + i;
+        if (i < 4) begin
+          push_idle(link, 7);
+          void'(push_framing_error(link, 0));
+        end else if (i < 8) begin
+          push_idle(link, 7);
+          void'(push_framing_error(link, 1));
+        end else if (i < 12) begin
+          push_quiet_reachability(link, 7);
+          push_quiet_reachability(link, 8);
+        end else begin
+          void'(push_clearing_cell(link));
+        end
+      end
+      for (int i = 0; i < LINKS; i++) begin
+        expect_selected("one edge, before it", LINKS * fault_tiles[t] + i, edge_index + 1, i >= 12 ? i > 12 : 1'b1);
+        expect_selected("one edge, from it", LINKS * fault_tiles[t] + i, edge_index + 2, i >= 12);
+      end
+    end
+    settle_selections();
+    foreach (fault_tiles[t]) begin
+      read_errors(fault_tiles[t], later[t]);
+      if (later[t] - earlier[t] != 12)
+        fail($sformatf("faults: ERROR_COUNT[%0d] rose by %0d after 12 framing errors in one cycle", fault_tiles[t],
+                       later[t] - earlier[t]));
+    end
+    foreach (fault_tiles[t]) for (int i = 0; i < 12; i++) void'(push_clearing_cell(LINKS * fault_tiles[t] + i));
+    wait_cycles(20);
+  endtask
+
+  // A register port reset alone leaves every flag as it stands
+  task automatic fault_phase_register_reset();
+    logic [15:0] selected;
+    progress("faults: reg_rst_n alone with four links of tile 0 flagged");
+    for (int i = 4; i < 8; i++) void'(push_framing_error(i, 0));
+    wait_cycles(8);
+    selected = 16'hff0f;
+    fork
+      register_reset(4);
+      hold_selection("reg_rst_n alone", 0, selected, 60);
+    join
+    register_expect(ADDRESS_ID, IDENTITY);
+    @(negedge core_clk);
+    hold_selection("after reg_rst_n", 0, selected, 4);
+    for (int i = 4; i < 8; i++) void'(push_clearing_cell(i));
+    wait_cycles(12);
+    hold_selection("cleared after reg_rst_n", 0, 16'hffff, 4);
+  endtask
+
+  // A core reset in mid-traffic clears the flags, including one whose framing error was sampled just before it
+  task automatic fault_phase_core_reset();
+    int entry;
+    int exit;
+    progress("faults: rst_n in mid-traffic with flags set");
+    for (int l = 0; l < CHIP_LINKS; l++) begin
+      if (l / LINKS != 0 && l / LINKS != 5) receive_auto[l] = 1'b1;
+      if (l != REFERENCE_LINK) begin
+        ready_mode[l] = 1;
+        ready_percent[l] = 85;
+      end
+    end
+    for (int q = QUEUES; q < CHIP_QUEUES; q++) begin
+      if (q / QUEUES == 5) continue;
+      depth_mode[q] = 1;
+      depth_low[q] = 0;
+      depth_high[q] = 1023;
+    end
+    for (int i = 0; i < 8; i++) void'(push_framing_error(i, i % 3));
+    for (int i = 0; i < 8; i++) void'(push_framing_error(LINKS * 5 + i, i % 3));
+    wait_cycles(200);
+
+    // stray beats sampled in the last three edges before the core enters reset, and at the first edge in it
+    for (int i = 0; i < 4; i++) begin
+      push_idle(8 + i, 2 + i);
+      push_beat(8 + i, 1'b0, $urandom());
+    end
+    entry = cycle + 1;
+    core_reset(16);
+    exit = core_reset_sampled_low + 16 + 5;
+    if (core_reset_sampled_low != entry) fail("testbench: the core reset was not sampled at the edge the test aimed at");
+
+    // from the first accepted edge: a stray beat on link 15, and every entry of tiles 0 and 5 refreshed
+    while (cycle + 1 < exit) @(negedge core_clk);
+    foreach (fault_tiles[t]) begin
+      for (int i = 0; i < LINKS; i++) begin
+        int link;
+        link = LINKS * fault_tiles[t] + i;
+        receive_script[link].delete();
+        if (i == 15) void'(push_framing_error(link, 0));
+        push_refresh_all(link);
+      end
+      for (int i = 0; i < LINKS; i++) begin
+        expect_selected("first lookup after rst_n, with the table empty", LINKS * fault_tiles[t] + i, exit, 1'b0);
+        expect_selected("flags after rst_n", LINKS * fault_tiles[t] + i, exit + 10, i != 15);
+      end
+    end
+    settle_selections();
+
+    // traffic stops, and link 15 is cleared
+    receive_stop();
+    all_ready();
+    foreach (fault_tiles[t]) begin
+      int clear_edge;
+      clear_edge = cycle + 1 + push_clearing_cell(LINKS * fault_tiles[t] + 15);
+      expect_selected("matching type 1 cell after rst_n, before the clear edge", LINKS * fault_tiles[t] + 15, clear_edge + 1, 1'b0);
+      expect_selected("matching type 1 cell after rst_n, from the clear edge", LINKS * fault_tiles[t] + 15, clear_edge + 2, 1'b1);
+    end
+    settle_selections();
+    receive_drain();
+  endtask
+
+  task automatic test_faults();
+    selection_checked = 0;
+    fault_setup();
+    register_expect(ADDRESS_ID, IDENTITY);
+    @(negedge core_clk);
+    fault_phase_edges();
+    fault_phase_checks();
+    fault_phase_busy_peer();
+    fault_phase_same_edge();
+    fault_phase_register_reset();
+    fault_phase_core_reset();
+    register_expect(ADDRESS_ID, IDENTITY);
+    progress($sformatf("faults: %0d lookup mask bits judged against the flags, %0d mismatches", selection_checked, model.errors));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection
   // ---------------------------------------------------------------------------
 
@@ -2072,6 +2589,7 @@
       "ageing": test_ageing();
       "registers": test_registers();
       "resets": test_resets();
+      "faults": test_faults();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -2169,6 +2687,7 @@
     end
     for (int l = 0; l < CHIP_LINKS; l++) begin
       receive_auto[l] = 1'b0;
+      loop_source[l] = -1;
       ready_mode[l] = 0;
       ready_percent[l] = 100;
       ready_period[l] = 1;
