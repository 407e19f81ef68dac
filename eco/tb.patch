--- a/tb/quarto_ace_tb.sv
+++ b/tb/quarto_ace_tb.sv
@@ -36,6 +36,7 @@
   localparam logic [9:0] RESTARTS = 10'h00A;
   localparam logic [9:0] DROPPED = 10'h00B;
   localparam logic [9:0] SEQUENCE = 10'h00C;
+  localparam logic [9:0] ABANDONED = 10'h00D;
 
   localparam int CAPTURE_ACTIVE = 0;
   localparam int ACCUMULATING = 1;
@@ -497,6 +498,7 @@
   int expected_dropped = 0;
   int expected_restarts = 0;
   bit expected_saturation [2] = '{1'b0, 1'b0};
+  bit expected_abandoned [2] = '{1'b0, 1'b0};
 
   // front end state
   bit request_seen = 1'b0;
@@ -531,6 +533,8 @@
   int seq_case [256];
   int seq_job [256];
   int errors_done = 0;
+  longint set_end_cycle = 0;
+  longint set_end_start = 0;
 
   // An uncontended job takes a fixed number of core cycles from its 1024th pair to its first
   // coef_valid, at each lane count. The single and numeric runs hold it exactly.
@@ -558,8 +562,224 @@
     return ready_state;
   endfunction
 
-  always @(posedge core_clk)
-    drive_coef_ready = !ready_hold && (next_ready_random() % 100 < ready_percent);
+  // A scripted consumer decides a little after the edge, once the coefficient of the new cycle
+  // is on the pins. Each index waits its number of cycles before it is taken (-1 holds it), and
+  // two cycle numbers force a take in one cycle and hold everything from another.
+  localparam int READY_RANDOM = 0;
+  localparam int READY_SCRIPT = 1;
+
+  int ready_mode = READY_RANDOM;
+  int ready_waits [20];
+  longint ready_take_at = -1;
+  longint ready_hold_from = -1;
+  int run_length = 0;
+
+  function automatic bit scripted_ready();
+    int index;
+    if (coef_valid !== 1'b1 || $isunknown(coef_index))
+      return 1'b0;
+    if (core_cycles == ready_take_at)
+      return 1'b1;
+    if (ready_hold_from >= 0 && core_cycles >= ready_hold_from)
+      return 1'b0;
+    index = int'(coef_index);
+    return index < 20 && ready_waits[index] >= 0 && run_length >= ready_waits[index];
+  endfunction
+
+  always @(posedge core_clk) begin
+    if (ready_mode == READY_RANDOM)
+      drive_coef_ready = !ready_hold && (next_ready_random() % 100 < ready_percent);
+    else begin
+      #0.1;
+      drive_coef_ready = scripted_ready();
+    end
+  end
+
+  task automatic ready_script(input int waits);
+    for (int k = 0; k < 20; k++)
+      ready_waits[k] = waits;
+    ready_take_at = -1;
+    ready_hold_from = -1;
+    ready_mode = READY_SCRIPT;
+  endtask
+
+  // CONTROL and STALL_LIMIT as the core may hold them. A write lands somewhere between its
+  // request and the reg_ack that the master sees, so both values are possible in between.
+  localparam int TRACK_CONTROL = 0;
+  localparam int TRACK_LIMIT = 1;
+  localparam realtime NEVER = 1.0e15;
+
+  logic [31:0] register_value [2] = '{32'd0, STALL_LIMIT_RESET};
+  logic [31:0] register_next [2] = '{32'd0, STALL_LIMIT_RESET};
+  bit register_moving [2] = '{1'b0, 1'b0};
+  bit register_lost [2] = '{1'b0, 1'b0};
+  bit register_unknown [2] = '{1'b0, 1'b0};
+  realtime register_settled_at [2] = '{0.0, 0.0};
+  int register_generation [2] = '{0, 0};
+  int core_generation = 0;
+
+  // Every counter and stall bit that the output stall rule allows, each marked with whether a
+  // STALL_LIMIT write in flight is taken to have landed.
+  localparam int STALL_STATES = 64;
+
+  int stall_states = 1;
+  longint stall_count [STALL_STATES];
+  bit stall_bit [STALL_STATES];
+  bit stall_switched [STALL_STATES];
+  bit stall_unknown = 1'b0;
+  int staged_states = 0;
+  longint staged_count [STALL_STATES];
+  bit staged_bit [STALL_STATES];
+  bit staged_switched [STALL_STATES];
+
+  function automatic int tracked_index(input logic [9:0] address);
+    if (address == CONTROL)
+      return TRACK_CONTROL;
+    if (address == STALL_LIMIT)
+      return TRACK_LIMIT;
+    return -1;
+  endfunction
+
+  function automatic void settle_register(input int r, input bit landed);
+    int kept;
+    if (landed)
+      register_value[r] = register_next[r];
+    else
+      register_next[r] = register_value[r];
+    register_moving[r] = 1'b0;
+    if (landed)
+      register_unknown[r] = 1'b0;
+    if (r != TRACK_LIMIT)
+      return;
+    kept = 0;
+    for (int n = 0; n < stall_states; n++) begin
+      if (stall_switched[n] == landed) begin
+        stall_count[kept] = stall_count[n];
+        stall_bit[kept] = stall_bit[n];
+        stall_switched[kept] = 1'b0;
+        kept = kept + 1;
+      end
+    end
+    stall_states = kept;
+    if (kept == 0) begin
+      stall_states = 1;
+      stall_count[0] = 0;
+      stall_bit[0] = 1'b0;
+      stall_switched[0] = 1'b0;
+      stall_unknown = 1'b1;
+    end
+  endfunction
+
+  function automatic void track_write_begin(input logic [9:0] address, input logic [31:0] data);
+    int r;
+    r = tracked_index(address);
+    if (r < 0)
+      return;
+    if (register_moving[r]) begin
+      if (register_lost[r]) begin
+        register_unknown[r] = 1'b1;
+        for (int n = 0; n < stall_states; n++)
+          stall_switched[n] = 1'b0;
+        register_moving[r] = 1'b0;
+      end else
+        settle_register(r, 1'b1);
+    end
+    if (register_unknown[r] && r == TRACK_LIMIT)
+      stall_unknown = 1'b1;
+    register_next[r] = r == TRACK_CONTROL ? (data & 32'd3) : data;
+    register_moving[r] = 1'b1;
+    register_lost[r] = 1'b0;
+    register_settled_at[r] = NEVER;
+    register_generation[r] = core_generation;
+  endfunction
+
+  // a write cut off by a register reset may or may not have landed
+  function automatic void track_write_end(input logic [9:0] address, input bit ended, input bit error);
+    int r;
+    r = tracked_index(address);
+    if (r < 0 || register_generation[r] != core_generation || !register_moving[r])
+      return;
+    if (!ended)
+      register_lost[r] = 1'b1;
+    else if (error)
+      settle_register(r, 1'b0);
+    else
+      register_settled_at[r] = $realtime;
+  endfunction
+
+  function automatic void stage_stall(input longint count, input bit stalled, input bit switched);
+    for (int n = 0; n < staged_states; n++)
+      if (staged_count[n] == count && staged_bit[n] == stalled && staged_switched[n] == switched)
+        return;
+    if (staged_states == STALL_STATES) begin
+      stall_unknown = 1'b1;
+      return;
+    end
+    staged_count[staged_states] = count;
+    staged_bit[staged_states] = stalled;
+    staged_switched[staged_states] = switched;
+    staged_states = staged_states + 1;
+  endfunction
+
+  // the edge that ends cycle c, with the wait of cycle c - 1 and STALL_LIMIT of cycle c
+  function automatic void advance_stall(input bit waited);
+    longint limit;
+    staged_states = 0;
+    for (int n = 0; n < stall_states; n++) begin
+      for (int group = 0; group < 2; group++) begin
+        if (group == 0 || (register_moving[TRACK_LIMIT] && !stall_switched[n])) begin
+          limit = longint'(group == 1 || stall_switched[n] ? register_next[TRACK_LIMIT] : register_value[TRACK_LIMIT]);
+          if (!waited)
+            stage_stall(0, 1'b0, group == 1 || stall_switched[n]);
+          else if (stall_count[n] >= limit)
+            stage_stall(stall_count[n], 1'b1, group == 1 || stall_switched[n]);
+          else
+            stage_stall(stall_count[n] + 1, stall_bit[n], group == 1 || stall_switched[n]);
+        end
+      end
+    end
+    stall_states = staged_states;
+    for (int n = 0; n < staged_states; n++) begin
+      stall_count[n] = staged_count[n];
+      stall_bit[n] = staged_bit[n];
+      stall_switched[n] = staged_switched[n];
+    end
+    if (register_unknown[TRACK_LIMIT])
+      stall_unknown = 1'b1;
+    else if (!waited)
+      stall_unknown = 1'b0;
+  endfunction
+
+  function automatic void reset_bus_model();
+    register_value = '{32'd0, STALL_LIMIT_RESET};
+    register_next = '{32'd0, STALL_LIMIT_RESET};
+    register_moving = '{1'b0, 1'b0};
+    register_lost = '{1'b0, 1'b0};
+    register_unknown = '{1'b0, 1'b0};
+    stall_states = 1;
+    stall_count[0] = 0;
+    stall_bit[0] = 1'b0;
+    stall_switched[0] = 1'b0;
+    stall_unknown = 1'b0;
+  endfunction
+
+  // abandon bookkeeping
+  bit previous_wait = 1'b0;
+  bit bus_due = 1'b0;
+  bit bus_possible = 1'b0;
+  int bus_job = 0;
+  int bus_index = 0;
+  bit bus_taken = 1'b0;
+  longint bus_cycle = 0;
+  longint offer_start = 0;
+  longint offer_cycles = 0;
+  realtime cycle_start_time = 0.0;
+  int abandons = 0;
+  int abandon_job = -1;
+  longint abandon_cycle = -1;
+  int abandon_index = -1;
+  bit abandon_taken = 1'b0;
+  longint abandon_start = -1;
 
   // coefficient monitor
   function automatic void take_coefficient();
@@ -610,6 +830,8 @@
       if (sets_total < 64)
         set_done_cycle[sets_total] = core_cycles;
       sets_of_type[set_job] = sets_of_type[set_job] + 1;
+      set_end_cycle = core_cycles;
+      set_end_start = offer_start;
       if (set_case >= 0) begin
         stored_case[set_job] = set_case;
         stored_seq[set_job] = set_number;
@@ -624,27 +846,151 @@
     end
   endfunction
 
-  always @(posedge core_clk) begin
-    if (core_in_reset) begin
-      offer_pending = 1'b0;
-      set_open = 1'b0;
-    end else begin
+  function automatic void record_abandon();
+    int c;
+    c = -1;
+    if (set_open) begin
+      if (set_job != bus_job)
+        fail($sformatf("set of job type %0d abandoned while a set of type %0d is open", bus_job, set_job));
+      c = set_case;
+    end else if (pending(bus_job) == 0)
+      fail($sformatf("set of job type %0d abandoned with no job of that type expected", bus_job));
+    else begin
+      c = pending_first(bus_job);
+      pending_head[bus_job] = pending_head[bus_job] + 1;
+    end
+    set_open = 1'b0;
+    set_number = set_number + 1;
+    abandons = abandons + 1;
+    expected_abandoned[bus_job] = 1'b1;
+    abandon_job = bus_job;
+    abandon_cycle = bus_cycle;
+    abandon_index = bus_index;
+    abandon_taken = bus_taken;
+    abandon_start = offer_start;
+    if (c >= 0) begin
+      stored_case[bus_job] = c;
+      stored_seq[bus_job] = set_number;
+      if (set_number < 256) begin
+        seq_case[set_number] = c;
+        seq_job[set_number] = bus_job;
+      end
+      if (case_saturated(c))
+        expected_saturation[bus_job] = 1'b1;
+    end
+    note($sformatf("set %0d of job type %0d abandoned in cycle %0d at index %0d, offered since cycle %0d, taken %b", set_number,
+                   bus_job, bus_cycle, bus_index, offer_start, bus_taken));
+  endfunction
+
+  // The abandon conditions of cycle c are judged at the edge that ends it, and coef_valid of
+  // cycle c + 1 shows the outcome at the next edge.
+  function automatic void judge_bus();
+    bit stall_all;
+    bit stall_any;
+    bit enable_all;
+    bit enable_any;
+    bit completing;
+    bit waiting;
+    int job;
+
+    for (int r = 0; r < 2; r++)
+      if (register_moving[r] && !register_lost[r] && register_settled_at[r] <= cycle_start_time)
+        settle_register(r, 1'b1);
+
+    // outcome of the previous cycle
+    if (bus_possible && coef_valid !== 1'b1)
+      record_abandon();
+    else begin
+      if (bus_due)
+        fail($sformatf("set of job type %0d not abandoned in cycle %0d, where index %0d had waited the stall limit with the type disabled",
+                       bus_job, bus_cycle, bus_index));
       if (offer_pending) begin
         if (coef_valid !== 1'b1)
           fail("R12: coef_valid fell without a transfer");
         else if ({coef_job, coef_last, coef_index, coef_i, coef_q} !== offered)
           fail($sformatf("R12: offered coefficient changed while stalled: %h to %h", offered,
                          {coef_job, coef_last, coef_index, coef_i, coef_q}));
+      end else if (set_open && coef_valid !== 1'b1)
+        fail($sformatf("coef_valid fell after index %0d of a set of job type %0d", next_index - 1, set_job));
+    end
+    offer_pending = 1'b0;
+    bus_due = 1'b0;
+    bus_possible = 1'b0;
+
+    if (coef_valid === 1'b1) begin
+      offer_cycles = offer_cycles + 1;
+      if (!previous_wait) begin
+        offer_start = core_cycles;
+        if (!set_open && coef_index !== 5'd0)
+          fail($sformatf("coef_index %0d offered while no set is open", coef_index));
+      end
+
+      // abandon conditions of this cycle
+      job = coef_job === 1'b1 ? PIM : DPD;
+      stall_all = !stall_unknown;
+      stall_any = stall_unknown;
+      for (int n = 0; n < stall_states; n++) begin
+        if (stall_bit[n])
+          stall_any = 1'b1;
+        else
+          stall_all = 1'b0;
+      end
+      enable_all = !register_unknown[TRACK_CONTROL] && !register_value[TRACK_CONTROL][job]
+                   && !(register_moving[TRACK_CONTROL] && register_next[TRACK_CONTROL][job]);
+      enable_any = register_unknown[TRACK_CONTROL] || !register_value[TRACK_CONTROL][job]
+                   || (register_moving[TRACK_CONTROL] && !register_next[TRACK_CONTROL][job]);
+      completing = coef_ready === 1'b1 && coef_last === 1'b1;
+      bus_due = previous_wait && stall_all && enable_all && !completing;
+      bus_possible = previous_wait && stall_any && enable_any && !completing;
+      bus_job = job;
+      bus_index = int'(coef_index);
+      bus_taken = coef_ready === 1'b1;
+      bus_cycle = core_cycles;
+
+      if (coef_ready === 1'b1)
+        take_coefficient();
+      else begin
+        offer_pending = 1'b1;
+        offered = {coef_job, coef_last, coef_index, coef_i, coef_q};
       end
+    end
+
+    advance_stall(previous_wait);
+    waiting = coef_valid === 1'b1 && coef_ready !== 1'b1;
+    run_length = waiting ? run_length + 1 : 0;
+    previous_wait = waiting;
+  endfunction
+
+  always @(posedge core_clk) begin
+    if (core_in_reset) begin
       offer_pending = 1'b0;
-      if (core_reset_seen && coef_valid === 1'b1) begin
-        if (coef_ready === 1'b1)
-          take_coefficient();
-        else begin
-          offer_pending = 1'b1;
-          offered = {coef_job, coef_last, coef_index, coef_i, coef_q};
-        end
+      set_open = 1'b0;
+      bus_due = 1'b0;
+      bus_possible = 1'b0;
+      previous_wait = 1'b0;
+      run_length = 0;
+      reset_bus_model();
+    end else if (core_reset_seen)
+      judge_bus();
+    cycle_start_time = $realtime;
+  end
+
+  // cap_req falls two core cycles after a disable has taken effect, which shows that cycle
+  longint cap_fall_cycle = -1;
+  int cap_fall_job = -1;
+  bit cap_req_before = 1'b0;
+  bit cap_job_before = 1'b0;
+
+  always @(posedge core_clk) begin
+    if (core_in_reset || !core_reset_seen)
+      cap_req_before = 1'b0;
+    else begin
+      if (cap_req_before && cap_req === 1'b0) begin
+        cap_fall_cycle = core_cycles;
+        cap_fall_job = int'(cap_job_before);
       end
+      cap_req_before = cap_req === 1'b1;
+      cap_job_before = cap_job;
     end
   end
 
@@ -826,6 +1172,12 @@
   bit command_error = 1'b0;
   bit command_ended = 1'b0;
   realtime last_ack_time = 0.0;
+  realtime command_at = 0.0;
+  realtime command_issue_time = 0.0;
+  longint command_issue_cycle = 0;
+  realtime timed_issue_time = 0.0;
+  longint timed_issue_cycle = 0;
+  longint last_ack_cycle = 0;
 
   // one process owns the port, so that callers stay small
   initial begin : register_master
@@ -839,10 +1191,16 @@
       command_ended = 1'b0;
       while (reg_rst_n !== 1'b1)
         @(posedge reg_clk);
+      while ($realtime < command_at - 0.01)
+        @(posedge reg_clk);
+      command_issue_time = $realtime;
+      command_issue_cycle = core_cycles;
       drive_reg_addr = command_address;
       drive_reg_write = command_write;
       drive_reg_wdata = command_data;
       drive_reg_req = 1'b1;
+      if (command_write)
+        track_write_begin(command_address, command_data);
       waited = 0;
       done = 1'b0;
       while (!done) begin
@@ -862,7 +1220,10 @@
         command_rdata = reg_rdata;
         command_error = reg_error;
         last_ack_time = $realtime;
+        last_ack_cycle = core_cycles;
       end
+      if (command_write)
+        track_write_end(command_address, command_ended, command_error);
       drive_reg_req = 1'b0;
       if (command_ended) begin
         waited = 0;
@@ -898,7 +1259,7 @@
 
   task automatic reg_command(input bit write, input logic [9:0] address, input logic [31:0] data, input int check,
                              input logic [31:0] mask, input logic [31:0] expected, input string label,
-                             output logic [31:0] rdata, output bit error, output bit ended);
+                             output logic [31:0] rdata, output bit error, output bit ended, input realtime at = 0.0);
     int ticket;
 
     // callers are served in order of arrival
@@ -912,9 +1273,14 @@
     command_mask = mask;
     command_expected = expected;
     command_label = label;
+    command_at = at;
     command_go = 1'b1;
     wait (command_done);
     command_done = 1'b0;
+    if (at > 0.0) begin
+      timed_issue_time = command_issue_time;
+      timed_issue_cycle = command_issue_cycle;
+    end
     rdata = command_rdata;
     error = command_error;
     ended = command_ended;
@@ -1084,23 +1450,23 @@
     end
   end
 
-  logic [9:0] reset_address [17];
-  logic [31:0] reset_mask [17];
-  logic [31:0] reset_value [17];
+  logic [9:0] reset_address [18];
+  logic [31:0] reset_mask [18];
+  logic [31:0] reset_value [18];
 
   initial begin
     reset_address = '{CONTROL, STATUS, STALL_LIMIT, DPD_LOAD, DPD_SCALE, PIM_LOAD, PIM_SCALE, ERROR, SATURATION,
-                      RESTARTS, SEQUENCE, 10'h228, 10'h268, 10'h200, 10'h227, 10'h240, 10'h267};
+                      RESTARTS, SEQUENCE, ABANDONED, 10'h228, 10'h268, 10'h200, 10'h227, 10'h240, 10'h267};
     reset_mask = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_003F, 32'hFFFF_FFFF, 32'h0000_003F,
-                   32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+                   32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
     reset_value = '{32'd0, 32'd0, STALL_LIMIT_RESET, 32'd0, SCALE_RESET, 32'd0, SCALE_RESET, 32'd0, 32'd0,
-                    32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
+                    32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
   end
 
   task automatic check_reset_values_body(input string what);
     check_capability();
-    for (int n = 0; n < 17; n++)
+    for (int n = 0; n < 18; n++)
       reg_expect(reset_address[n], reset_mask[n], reset_value[n], what);
   endtask
 
@@ -1109,6 +1475,7 @@
     reg_expect(RESTARTS, 32'hFFFF_FFFF, expected_restarts, {what, ": RESTARTS"});
     reg_expect(SEQUENCE, 32'hFFFF_FFFF, set_number, {what, ": SEQUENCE"});
     reg_expect(ERROR, 32'h0000_0001, 32'd0, {what, ": ERROR"});
+    reg_expect(ABANDONED, 32'hFFFF_FFFF, {30'd0, expected_abandoned[PIM], expected_abandoned[DPD]}, {what, ": ABANDONED"});
     check_saturation(what);
   endtask
 
@@ -1307,6 +1674,8 @@
     expected_restarts = 0;
     expected_saturation[DPD] = 1'b0;
     expected_saturation[PIM] = 1'b0;
+    expected_abandoned[DPD] = 1'b0;
+    expected_abandoned[PIM] = 1'b0;
     setup_due[DPD] = 1'b0;
     setup_due[PIM] = 1'b0;
   endtask
@@ -1314,6 +1683,7 @@
   task automatic core_reset_assert();
     core_in_reset = 1'b1;
     core_rst_n = 1'b0;
+    core_generation = core_generation + 1;
     clear_core_state();
   endtask
 
@@ -1450,12 +1820,12 @@
     check_reset_values("after power-on");
 
     // addresses and access rights
-    reg_expect_error(1'b0, 10'h00D, 32'd0);
+    reg_expect_error(1'b0, 10'h00E, 32'd0);
     reg_expect_error(1'b0, 10'h100, 32'd0);
     reg_expect_error(1'b0, 10'h22A, 32'd0);
     reg_expect_error(1'b0, 10'h26A, 32'd0);
     reg_expect_error(1'b0, 10'h3FF, 32'd0);
-    reg_expect_error(1'b1, 10'h00D, 32'hFFFF_FFFF);
+    reg_expect_error(1'b1, 10'h00E, 32'hFFFF_FFFF);
     reg_expect_error(1'b1, CAPABILITY, 32'h1234_5678);
     reg_expect_error(1'b1, STATUS, 32'hFFFF_FFFF);
     reg_expect_error(1'b1, SEQUENCE, 32'h0000_0005);
@@ -1475,6 +1845,8 @@
     reg_write_word(SATURATION, 32'd3);
     reg_write_word(RESTARTS, 32'd0);
     reg_write_word(DROPPED, 32'd0);
+    reg_write_word(ABANDONED, 32'hFFFF_FFFF);
+    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'd0, "ABANDONED after a write of ones");
     reg_expect(CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL before the job");
 
     // R2: the second DPD request stays unanswered, so the first job solves with no sweep
@@ -1608,19 +1980,30 @@
     reg_expect(DROPPED, 32'hFFFF_FFFF, 32'd0, "DROPPED after its clear");
     reg_expect(RESTARTS, 32'hFFFF_FFFF, 32'd0, "RESTARTS after its clear");
 
-    // disable while the set waits for coef_ready: the set must still complete
+    // The set still completes after a disable during its output. Each coefficient now waits
+    // 100 cycles, under the stall limit, because a longer wait after the disable abandons the set.
+    // The last one waits STALL_LIMIT + 2 cycles, so it is taken in the cycle of its abandon and
+    // completes the set instead.
     wait (coef_valid === 1'b1);
     wait_core_cycles(300);
     reg_read(STATUS, value);
     if (value[OUTPUT_STALLED] !== 1'b1)
       fail($sformatf("R6: STATUS %h with the first coefficient held 300 cycles", value));
+    ready_script(100);
+    ready_waits[19] = 202;
     set_control(2'b00);
     wait_cap_req_low(64, "R6: disable during the output");
     wait_core_cycles(200);
     if (coef_valid !== 1'b1)
       fail("R6: coef_valid gone after disable although the output had started");
-    ready_hold = 1'b0;
     wait_jobs(1);
+    ready_mode = READY_RANDOM;
+    ready_hold = 1'b0;
+    if (abandons != 0)
+      fail("R6: the set was abandoned although no coefficient waited past the stall limit");
+    if (set_end_cycle != set_end_start + 202)
+      fail($sformatf("R6: last coefficient offered from cycle %0d and taken in cycle %0d, expected %0d", set_end_start, set_end_cycle,
+                     set_end_start + 202));
     settle();
     check_store(DPD, "R6: set completed after disable");
     reg_read(STATUS, value);
@@ -1910,6 +2293,459 @@
     check_quiet("reset_cross end");
   endtask
 
+  // timed register writes
+  realtime core_edge_time = 0.0;
+  realtime core_period_seen = 0.909;
+  longint write_latency = -1;
+  longint write_latency_late = -1;
+
+  always @(posedge core_clk) begin
+    if (core_edge_time > 0.0)
+      core_period_seen = $realtime - core_edge_time;
+    core_edge_time = $realtime;
+  end
+
+  // The core takes reg_req through a synchronizer at a core edge that follows a register edge,
+  // so the cycle in which a write acts is fixed by the phase of the register edge that raises
+  // reg_req against core_clk. Timed writes start 0.1 to 0.9 core periods after a core edge, away
+  // from the phase at which that cycle steps. The latency is measured at both ends of that range,
+  // and the middle is used only when both agree.
+  localparam real EARLY_LOW = 0.1;
+  localparam real EARLY_HIGH = 0.4;
+  localparam real LATE_LOW = 0.6;
+  localparam real LATE_HIGH = 0.9;
+
+  task automatic next_register_edge(output realtime launch);
+    @(posedge reg_clk);
+    #0.001;
+    launch = $realtime - 0.001 + REG_PERIOD_NS;
+  endtask
+
+  function automatic real edge_phase(input realtime launch, output longint cycle);
+    real offset;
+    offset = (launch - core_edge_time) / core_period_seen;
+    cycle = core_cycles + longint'($floor(offset));
+    return offset - $floor(offset);
+  endfunction
+
+  task automatic next_timed_edge(input longint earliest, input real low, input real high, output realtime launch,
+                                 output longint cycle);
+    real phase;
+    next_register_edge(launch);
+    forever begin
+      phase = edge_phase(launch, cycle);
+      if (cycle >= earliest && phase >= low && phase <= high)
+        break;
+      launch = launch + REG_PERIOD_NS;
+    end
+  endtask
+
+  task automatic timed_write(input logic [9:0] address, input logic [31:0] data, input realtime launch, input longint cycle);
+    logic [31:0] rdata;
+    bit error;
+    bit ended;
+    reg_command(1'b1, address, data, CHECK_OK, 32'd0, 32'd0, "", rdata, error, ended, launch);
+    if (timed_issue_time < launch - 0.01 || timed_issue_time > launch + 0.01 || timed_issue_cycle != cycle)
+      fail($sformatf("bench timing: write of %h issued at %0.3f ns in cycle %0d, planned for %0.3f ns in cycle %0d", address,
+                     timed_issue_time, timed_issue_cycle, launch, cycle));
+  endtask
+
+  task automatic timed_control(input logic [1:0] enable, input realtime launch, input longint cycle);
+    control_enable = control_enable | enable;
+    timed_write(CONTROL, {30'd0, enable}, launch, cycle);
+    control_enable = enable;
+  endtask
+
+  // first cycle that holds a disable, from the fall of the request of the disabled type
+  function automatic longint disable_landing(input int job);
+    if (cap_fall_cycle < 0 || cap_fall_cycle > last_ack_cycle || cap_fall_job != job) begin
+      fail($sformatf("cap_req of job type %0d fell in cycle %0d, not before reg_ack of the disable in cycle %0d", cap_fall_job,
+                     cap_fall_cycle, last_ack_cycle));
+      return -1;
+    end
+    return cap_fall_cycle - 2;
+  endfunction
+
+  task automatic reveal_disable(input logic [1:0] enable, input int job, input longint earliest, input real low, input real high,
+                                output longint landed, output longint cycle);
+    realtime launch;
+    next_timed_edge(earliest, low, high, launch, cycle);
+    cap_fall_cycle = -1;
+    timed_control(enable, launch, cycle);
+    landed = disable_landing(job);
+  endtask
+
+  // latency of a timed write, from the disable of an unanswered request
+  task automatic calibrate_latency(input real low, input real high, output longint latency);
+    longint landed;
+    longint cycle;
+    set_control(2'b01);
+    wait (cap_req === 1'b1);
+    reveal_disable(2'b00, DPD, 0, low, high, landed, cycle);
+    latency = landed - cycle;
+    note($sformatf("CONTROL holds a write from %0d core cycles after its register edge at phase %0.1f to %0.1f", latency, low, high));
+    if (latency < 3 || latency > 40)
+      fail($sformatf("a disable held from %0d core cycles after its register edge", latency));
+    wait_cap_req_low(64, "disable of an unanswered request");
+  endtask
+
+  task automatic core_step();
+    @(posedge core_clk);
+    #0.3;
+  endtask
+
+  task automatic until_cycle(input longint cycle);
+    wait (core_cycles >= cycle);
+    #0.3;
+  endtask
+
+  // returns in the second cycle of the offer, once the monitor has its first cycle
+  task automatic wait_offer(input int job, input int index);
+    wait (coef_valid === 1'b1 && coef_job === job[0] && coef_index === index[4:0]);
+    core_step();
+  endtask
+
+  task automatic expect_abandon(input int earlier, input int job, input longint cycle, input int index, input bit taken,
+                                input string what);
+    if (abandons != earlier + 1)
+      fail($sformatf("%s: %0d abandons, expected one", what, abandons - earlier));
+    else if (abandon_job != job || abandon_cycle != cycle || (index >= 0 && abandon_index != index) || abandon_taken != taken)
+      fail($sformatf("%s: job type %0d abandoned in cycle %0d at index %0d, taken %b; expected job type %0d, cycle %0d, index %0d, taken %b",
+                     what, abandon_job, abandon_cycle, abandon_index, abandon_taken, job, cycle, index, taken));
+  endtask
+
+  // jobs that wait in both halves are solved half 0 first, whichever was captured first
+  function automatic void swap_pending(input int job);
+    int first;
+    int second;
+    int c;
+    bit optional;
+    first = pending_head[job] % 16;
+    second = (pending_head[job] + 1) % 16;
+    c = pending_case[job][first];
+    optional = pending_optional[job][first];
+    pending_case[job][first] = pending_case[job][second];
+    pending_optional[job][first] = pending_optional[job][second];
+    pending_case[job][second] = c;
+    pending_optional[job][second] = optional;
+  endfunction
+
+  // A DPD set that waits while PIM jobs fill both halves behind it, the enable and STALL_LIMIT
+  // written close to its stalls, and a PIM and a DPD set abandoned at their exact cycles
+  task automatic test_abandon();
+    realtime launch;
+    longint cycle;
+    longint target;
+    longint start;
+    longint offers;
+    int index;
+    int earlier;
+    int stretch;
+    int limit;
+    int seen;
+
+    power_on();
+    check_capability();
+    calibrate_latency(EARLY_LOW, EARLY_HIGH, write_latency);
+    reg_write_word(STALL_LIMIT, 32'd100);
+    plan_job(DPD, DPD_RANDOM_0, ANSWER_NORMAL, 0, 1'b0);
+    plan_job(PIM, PIM_RANDOM_0, ANSWER_NORMAL, 0, 1'b0);
+    plan_job(PIM, PIM_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
+    program_setup(DPD, DPD_RANDOM_0);
+    program_setup(PIM, PIM_RANDOM_0);
+    index = random_range(0, 15);
+    ready_script(-1);
+    for (int k = 0; k < index; k++)
+      ready_waits[k] = random_range(0, 3);
+    ready_waits[index + 1] = 60;
+    set_control(2'b01);
+    wait (requests_answered[DPD] >= 1);
+    set_control(2'b11);
+
+    // a disable that acts at the edge ending the cycle in which coef_ready takes the coefficient
+    wait_offer(DPD, index);
+    wait_core_cycles(110);
+    earlier = abandons;
+    next_timed_edge(core_cycles + 6, EARLY_LOW, EARLY_HIGH, launch, cycle);
+    ready_take_at = cycle + write_latency - 1;
+    timed_control(2'b10, launch, cycle);
+    reg_write_word(STALL_LIMIT, 32'd100000);
+    wait_offer(DPD, index + 2);
+    if (abandons != earlier)
+      fail("DPD set abandoned by a disable that holds from the cycle after its transfer");
+
+    // half 0 is free once DPD is disabled, so a second PIM job fills it behind the set
+    wait (requests_answered[PIM] >= 2);
+    set_control(2'b11);
+    wait (captures_done[PIM] >= 2);
+    wait_core_cycles(100);
+    wait_status(ACCUMULATING, 1'b0, 80, "second PIM accumulation behind the stalled DPD set");
+    reg_expect(STATUS, 32'h0000_002F, 32'h0000_0008, "STATUS with the DPD set waiting and PIM jobs in both halves");
+    swap_pending(PIM);
+
+    // STALL_LIMIT lowered and raised while the coefficient waits with DPD enabled again
+    reg_write_word(STALL_LIMIT, 32'd200);
+    reg_expect(STATUS, 32'h0000_0020, 32'h0000_0020, "output stalled after STALL_LIMIT was lowered");
+    reg_write_word(STALL_LIMIT, STALL_LIMIT_RESET);
+    reg_expect(STATUS, 32'h0000_0028, 32'h0000_0028, "output stalled after STALL_LIMIT was raised");
+    if (abandons != earlier || coef_valid !== 1'b1 || coef_index !== 5'(index + 2))
+      fail("the DPD set is no longer waiting with its type enabled again");
+
+    // a disable that holds in the cycle in which coef_ready takes the coefficient
+    next_timed_edge(core_cycles + 6, EARLY_LOW, EARLY_HIGH, launch, cycle);
+    target = cycle + write_latency;
+    ready_take_at = target;
+    timed_control(2'b10, launch, cycle);
+    until_cycle(target + 4);
+    expect_abandon(earlier, DPD, target, index + 2, 1'b1, "DPD disable that holds in the cycle of a transfer");
+    if (abandon_cycle >= last_ack_cycle)
+      fail("the DPD set was abandoned after reg_ack of the disable");
+    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0001, "ABANDONED after the DPD abandon");
+    reg_expect(SEQUENCE, 32'hFFFF_FFFF, set_number, "SEQUENCE after the DPD abandon");
+    wait_core_cycles(100);
+    reg_expect(STATUS, 32'h0000_002C, 32'h0000_0004, "STATUS after the DPD abandon, with a PIM solve started");
+    check_store(DPD, "abandoned DPD set");
+
+    // clear of the DPD bit only
+    reg_write_word(ABANDONED, 32'h0000_0002);
+    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0001, "ABANDONED after a write to the PIM bit");
+    reg_write_word(ABANDONED, 32'h0000_0001);
+    expected_abandoned[DPD] = 1'b0;
+    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'd0, "ABANDONED after clearing the DPD bit");
+
+    // enabling DPD again does not bring the set back and starts a new job once a half is free
+    seen = requests_seen[DPD];
+    set_control(2'b11);
+
+    // the later PIM job comes first, and a DPD disable does not abandon it
+    index = random_range(0, 18);
+    ready_script(0);
+    for (int k = 0; k < 20; k++)
+      ready_waits[k] = random_range(0, 3);
+    ready_waits[index] = -1;
+    wait_offer(PIM, index);
+    reg_write_word(STALL_LIMIT, 32'd100);
+    wait_core_cycles(300);
+    reg_expect(STATUS, 32'h0000_0028, 32'h0000_0028, "STATUS with the PIM set stalled");
+    set_control(2'b10);
+    wait_core_cycles(20);
+    if (coef_valid !== 1'b1 || coef_job !== 1'b1 || coef_index !== index[4:0])
+      fail("the stalled PIM set is no longer offered after a DPD disable");
+    set_control(2'b11);
+    ready_waits[index] = 0;
+    wait (sets_of_type[PIM] >= 1);
+    if (stored_case[PIM] != PIM_RANDOM_1)
+      fail("the PIM job of half 0 was not solved first");
+    wait (requests_seen[DPD] > seen);
+    set_control(2'b10);
+
+    // PIM set abandoned on its last coefficient at its exact cycle, with its ABANDONED bit cleared at
+    // the edge that sets it
+    limit = 400;
+    reg_write_word(STALL_LIMIT, limit);
+    ready_script(-1);
+    wait_offer(PIM, 0);
+    next_timed_edge(core_cycles + limit + 250, EARLY_LOW, EARLY_HIGH, launch, cycle);
+    target = cycle + write_latency - 1;
+    start = target - limit - 2;
+    stretch = int'((start - core_cycles - 2) / 18) - 1;
+    if (stretch > limit - 10)
+      fail($sformatf("bench timing: no register edge of the timed phase before cycle %0d", cycle));
+    for (int k = 1; k < 18; k++)
+      ready_waits[k] = stretch;
+    ready_waits[18] = -1;
+    ready_take_at = start - 1;
+    ready_hold_from = start;
+    ready_waits[0] = 0;
+    earlier = abandons;
+    set_control(2'b00);
+    if (last_ack_cycle >= start)
+      fail("bench timing: the PIM disable was acknowledged after the held coefficient was offered");
+    timed_write(ABANDONED, 32'h0000_0002, launch, cycle);
+    until_cycle(target + 4);
+    expect_abandon(earlier, PIM, target, 19, 1'b0, "PIM set held with its type disabled");
+    if (abandon_start != start)
+      fail($sformatf("the abandoned PIM coefficient was offered from cycle %0d, expected %0d", abandon_start, start));
+    offers = offer_cycles;
+    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0002, "ABANDONED after a clear of the PIM bit at the edge that set it");
+    reg_expect(STATUS, 32'h0000_003F, 32'd0, "STATUS after the PIM abandon with nothing waiting");
+    reg_expect(SEQUENCE, 32'hFFFF_FFFF, set_number, "SEQUENCE after the PIM abandon");
+    check_store(PIM, "abandoned PIM set");
+    check_store(DPD, "abandoned DPD set after the PIM abandon");
+
+    // clear actions
+    reg_write_word(ABANDONED, 32'd0);
+    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0002, "ABANDONED after a write of 0");
+    reg_write_word(ABANDONED, 32'hFFFF_FFFC);
+    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0002, "ABANDONED after a write to its unused bits");
+    reg_write_word(ABANDONED, 32'd1);
+    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0002, "ABANDONED after a write to the DPD bit");
+    reg_write_word(ABANDONED, 32'd2);
+    expected_abandoned[PIM] = 1'b0;
+    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'd0, "ABANDONED after clearing the PIM bit");
+    if (offer_cycles != offers)
+      fail("coefficients offered after the PIM abandon with both types disabled");
+
+    // DPD set abandoned on a coefficient that is not taken, with its ABANDONED bit cleared at the
+    // edge after the one that sets it. The type stays disabled in the cycle after the abandon, in
+    // which conditions 2 and 3 of the abandon rule still hold.
+    plan_job(DPD, DPD_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
+    program_setup(DPD, DPD_RANDOM_1);
+    index = random_range(8, 18);
+    ready_script(-1);
+    set_control(2'b01);
+    wait_offer(DPD, 0);
+    next_timed_edge(core_cycles + limit + 250, EARLY_LOW, EARLY_HIGH, launch, cycle);
+    target = cycle + write_latency - 2;
+    start = target - limit - 2;
+    stretch = int'((start - core_cycles - 2) / (index - 1)) - 1;
+    if (stretch > limit - 10)
+      fail($sformatf("bench timing: no register edge of the timed phase before cycle %0d", cycle));
+    for (int k = 1; k < index - 1; k++)
+      ready_waits[k] = stretch;
+    ready_waits[index - 1] = -1;
+    ready_take_at = start - 1;
+    ready_hold_from = start;
+    ready_waits[0] = 0;
+    earlier = abandons;
+    set_control(2'b00);
+    if (last_ack_cycle >= start)
+      fail("bench timing: the DPD disable was acknowledged after the held coefficient was offered");
+    timed_write(ABANDONED, 32'h0000_0001, launch, cycle);
+    until_cycle(target + 4);
+    expect_abandon(earlier, DPD, target, index, 1'b0, "DPD set held with its type disabled");
+    if (abandon_start != start)
+      fail($sformatf("the abandoned DPD coefficient was offered from cycle %0d, expected %0d", abandon_start, start));
+    expected_abandoned[DPD] = 1'b0;
+    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'd0, "ABANDONED after a clear of the DPD bit at the edge after the one that set it");
+    reg_expect(STATUS, 32'h0000_003F, 32'd0, "STATUS after the DPD abandon with nothing waiting");
+    reg_expect(SEQUENCE, 32'hFFFF_FFFF, set_number, "SEQUENCE after the second DPD abandon");
+    check_store(DPD, "second abandoned DPD set");
+    settle();
+    check_counters("abandon end");
+    check_quiet("abandon end");
+  endtask
+
+  // STALL_LIMIT 0, the last coefficient taken in the abandon cycle, and a core reset at an abandon
+  task automatic test_abandon_cases();
+    realtime launch;
+    longint cycle;
+    longint landed;
+    longint target;
+    longint first;
+    longint latency;
+    real phase;
+    int index;
+    int earlier;
+    int limit;
+
+    power_on();
+    check_capability();
+    auto_setup[DPD] = 1'b0;
+    auto_setup[PIM] = 1'b0;
+    reg_write_word(STALL_LIMIT, 32'd0);
+    calibrate_latency(EARLY_LOW, EARLY_HIGH, write_latency);
+    calibrate_latency(LATE_LOW, LATE_HIGH, write_latency_late);
+
+    // STALL_LIMIT 0: a coefficient is abandoned in the third cycle of its offer
+    latency_check = 1'b1;
+    plan_job(DPD, DPD_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
+    program_setup(DPD, DPD_RANDOM_1);
+    ready_script(-1);
+    set_control(2'b01);
+    wait (captures_done[DPD] >= 1);
+    latency_check = 1'b0;
+    program_setup(DPD, DPD_RANDOM_0_ALT);
+    program_setup(PIM, PIM_RANDOM_2);
+    first = last_pair_cycle + job_latency(lanes);
+    until_cycle(first - 75 - write_latency);
+    earlier = abandons;
+    reveal_disable(2'b00, DPD, first - 60 - write_latency, 0.05, 0.95, landed, cycle);
+    if (landed >= first)
+      fail($sformatf("bench timing: the DPD disable holds from cycle %0d, not before the first coef_valid in cycle %0d", landed, first));
+    plan_job(PIM, PIM_RANDOM_2, ANSWER_NORMAL, 0, 1'b0);
+    plan_job(DPD, DPD_RANDOM_0_ALT, ANSWER_NORMAL, 0, 1'b0);
+
+    // an enable that acts at the edge ending the abandon cycle leaves the set abandoned
+    next_register_edge(launch);
+    forever begin
+      phase = edge_phase(launch, cycle);
+      latency = phase >= EARLY_LOW && phase <= EARLY_HIGH ? write_latency
+                : phase >= LATE_LOW && phase <= LATE_HIGH ? write_latency_late
+                : phase > EARLY_HIGH && phase < LATE_LOW && write_latency == write_latency_late ? write_latency : -1;
+      if (latency >= 0 && cycle + latency - 3 >= first)
+        break;
+      launch = launch + REG_PERIOD_NS;
+    end
+    target = cycle + latency - 1;
+    index = int'(target - 2 - first);
+    if (index > 19)
+      fail($sformatf("bench timing: no timed register edge for an abandon between cycles %0d and %0d", first + 2, first + 21));
+    for (int k = 0; k < 20; k++)
+      ready_waits[k] = k < index ? 0 : -1;
+    timed_control(2'b11, launch, cycle);
+    until_cycle(target + 4);
+    expect_abandon(earlier, DPD, target, index, 1'b0, "STALL_LIMIT 0 with an enable that acts at the edge ending the abandon cycle");
+    if (abandon_start != first + index)
+      fail($sformatf("the coefficient abandoned at STALL_LIMIT 0 was offered from cycle %0d, expected %0d", abandon_start, first + index));
+    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0001, "ABANDONED after the abandon at STALL_LIMIT 0");
+    reg_expect(STATUS, 32'h0000_002C, 32'd0, "STATUS after the abandon at STALL_LIMIT 0");
+    reg_expect(SEQUENCE, 32'hFFFF_FFFF, set_number, "SEQUENCE after the abandon at STALL_LIMIT 0");
+    check_store(DPD, "DPD set abandoned at STALL_LIMIT 0");
+
+    // disabled while its set runs, the last PIM coefficient is taken in the cycle of the abandon
+    limit = 60;
+    reg_write_word(STALL_LIMIT, limit);
+    index = random_range(1, 17);
+    ready_script(0);
+    for (int k = 0; k < 19; k++)
+      ready_waits[k] = random_range(0, 3);
+    ready_waits[index] = -1;
+    ready_waits[19] = limit + 2;
+    wait_offer(PIM, index);
+    earlier = abandons;
+    set_control(2'b01);
+    ready_take_at = core_cycles + 2;
+    wait (sets_of_type[PIM] >= 1);
+    if (set_end_cycle != set_end_start + limit + 2)
+      fail($sformatf("last coefficient offered from cycle %0d and taken in cycle %0d, expected %0d", set_end_start, set_end_cycle,
+                     set_end_start + limit + 2));
+    if (abandons != earlier)
+      fail("set abandoned although its last coefficient was taken in the abandon cycle");
+    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0001, "ABANDONED after the last PIM coefficient was taken in the abandon cycle");
+    check_store(PIM, "PIM set completed in its abandon cycle");
+
+    // core reset that acts at the edge ending the abandon cycle
+    limit = 100;
+    reg_write_word(STALL_LIMIT, limit);
+    index = random_range(2, 18);
+    ready_script(0);
+    for (int k = 0; k < index - 1; k++)
+      ready_waits[k] = random_range(0, 3);
+    ready_waits[index - 1] = -1;
+    ready_waits[index] = -1;
+    wait_offer(DPD, index - 1);
+    set_control(2'b00);
+    ready_take_at = core_cycles + 2;
+    wait_offer(DPD, index);
+    target = offer_start + limit + 2;
+    until_cycle(target - 2);
+    core_reset_assert();
+    for (longint c = target - 2; c <= target + 3; c++) begin
+      @(posedge core_clk);
+      if (coef_valid !== (c <= target))
+        fail($sformatf("core reset that acts at the end of abandon cycle %0d: coef_valid %b in cycle %0d", target, coef_valid, c));
+    end
+    #(reset_min_ns);
+    core_reset_release();
+    settle();
+    check_reset_values("after a core reset at the end of the abandon cycle");
+    check_store(DPD, "after the core reset at the abandon");
+    check_store(PIM, "after the core reset at the abandon");
+    check_counters("abandon_cases end");
+    check_quiet("abandon_cases end");
+  endtask
+
   bit test_go = 1'b0;
 
   task automatic finish_run();
@@ -1996,6 +2832,22 @@
     end
   end
 
+  initial begin : run_abandon
+    wait (test_go);
+    if (test_name == "abandon") begin
+      test_abandon();
+      finish_run();
+    end
+  end
+
+  initial begin : run_abandon_cases
+    wait (test_go);
+    if (test_name == "abandon_cases") begin
+      test_abandon_cases();
+      finish_run();
+    end
+  end
+
   initial begin : main
     if ($value$plusargs("test=%s", test_name))
       ;
@@ -2020,6 +2872,8 @@
       "reset_core": watchdog_us = 300.0;
       "reset_reg": watchdog_us = 150.0;
       "reset_cross": watchdog_us = 250.0;
+      "abandon": watchdog_us = 250.0;
+      "abandon_cases": watchdog_us = 300.0;
       default: begin
         fail($sformatf("no test named %s", test_name));
         finish_run();
