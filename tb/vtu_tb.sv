`timescale 1ns / 1ps

module vtu_tb;
  import vtu_model_pkg::*;

  localparam int LATENCY = 15;
  localparam int LANE_A = 0;
  localparam int LANE_B = 1;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_RULES = 1;
  localparam int TRAFFIC_LIST = 2;
  localparam int TRAFFIC_TARGET = 3;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic in_a_valid;
  logic in_b_valid;
  wire in_a_ready;
  wire in_b_ready;
  logic [255:0] in_a_data;
  logic [255:0] in_b_data;
  logic [4:0] in_a_port;
  logic [4:0] in_b_port;
  logic [13:0] in_a_len;
  logic [13:0] in_b_len;
  wire out_a_valid;
  wire out_b_valid;
  wire [319:0] out_a_data;
  wire [319:0] out_b_data;
  wire [4:0] out_a_port;
  wire [4:0] out_b_port;
  wire [13:0] out_a_len;
  wire [13:0] out_b_len;
  wire [4:0] out_a_len_delta;
  wire [4:0] out_b_len_delta;
  logic ring_in_valid;
  logic ring_in_sof;
  logic [15:0] ring_in_data;
  wire ring_out_valid;
  wire ring_out_sof;
  wire [15:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [16:0] scan_in;
  wire [16:0] scan_out;

  vtu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_a_valid(in_a_valid),
    .in_a_ready(in_a_ready),
    .in_a_data(in_a_data),
    .in_a_port(in_a_port),
    .in_a_len(in_a_len),
    .in_b_valid(in_b_valid),
    .in_b_ready(in_b_ready),
    .in_b_data(in_b_data),
    .in_b_port(in_b_port),
    .in_b_len(in_b_len),
    .out_a_valid(out_a_valid),
    .out_a_data(out_a_data),
    .out_a_port(out_a_port),
    .out_a_len(out_a_len),
    .out_a_len_delta(out_a_len_delta),
    .out_b_valid(out_b_valid),
    .out_b_data(out_b_data),
    .out_b_port(out_b_port),
    .out_b_len(out_b_len),
    .out_b_len_delta(out_b_len_delta),
    .ring_in_valid(ring_in_valid),
    .ring_in_sof(ring_in_sof),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof(ring_out_sof),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns = 13.333;
  real ring_period_ns = 50.0;
  real ring_phase_ns = 3.1;
  real settle_ns = 1.2;
  string test = "workload";
  int seed = 1;
  int frames_per_lane = 2000;
  int crossing_cycles = 18;

  vtu_random random;
  vtu_model model;
  vtu_rule_master master;
  int root_bits = 6;
  int errors = 0;

  // the XAT words that the runs program: 0 to 31, then every seventh index up to 249, so that every bit of an
  // action index is used
  function automatic int action_at(int index);
    return index < 32 ? index : 32 + (index - 32) * 7;
  endfunction

  // a result entry whose action differs between the two banks
  function automatic logic [15:0] bank_result(int index, int bank, int length);
    return result_entry(action_at(index + 20 * bank), length);
  endfunction

  // whole nanoseconds plus 0.37 ns, so that a reset edge placed from a tick does not fall on a clock edge
  function automatic real offset(int limit);
    return real'(random.between(1, limit)) + 0.37;
  endfunction

  // error reporting
  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == 60) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks, which read their plusargs themselves because the order of initial blocks at time 0 is free
  initial begin
    clk = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    ring_clk = 0;
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = !ring_clk;
  end

  // core side
  class expected_frame;
    longint take;
    window_t window;
    int count;
    int upto [4];
    result_t result [4];
    int probe;
    string probe_text;
  endclass

  typedef struct {
    bit write;
    int table_number;
    int word;
    logic [31:0] data;
    longint posted;
    longint deadline;
    bit optional;
    longint slot;
  } table_access_t;

  typedef struct {
    int table_number;
    int word;
    logic [31:0] old_data;
    bit old_known;
    logic [31:0] new_data;
    longint slot;
  } slotted_write_t;

  typedef struct {
    logic [15:0] address;
    logic [31:0] old_data;
    logic [31:0] new_data;
  } ambiguous_t;

  longint cycle = 0;
  longint edges = 0;
  bit core_checking = 0;
  bit reset_at_edge = 1;
  bit ready_seen [2];
  bit dip_seen = 0;
  bit lane_valid [2];
  window_t lane_window [2];
  int lane_rate [2];
  int traffic = TRAFFIC_OFF;
  expected_frame expected [2][$];
  table_access_t table_queue [$];
  slotted_write_t slotted [$];
  ambiguous_t ambiguous [$];
  longint switch_low [int];
  longint switch_high [int];
  longint register_posted [int];
  int count_slack = 0;
  real core_reset_asserted_at = -1.0e9;

  // slot probe: lane A reads the word of one table write at the edges s - 1, s and s + 1, lane B at s - 1 and s + 1
  bit probe_active = 0;
  int probe_table;
  int probe_word;
  longint probe_slot = -1;
  window_t probe_side;
  window_t probe_window;
  result_t probe_outcome [2][2];
  expected_frame probe_before [2];
  int probe_writes = 0;
  int probe_windows = 0;
  int probe_passed = 0;
  string probe_note = "";

  // neighbour run: in each macro a base word and the eight words one address bit away from it
  localparam int HUB_NODE = 'h380;
  localparam int LOWER_NODE = 'h300;
  localparam int TARGETS = 9;
  int neighbour_base [TABLES][2];
  int neighbour_version [TABLES][2][TARGETS];
  int neighbour_root [int];
  int neighbour_action_root [TARGETS];
  logic [7:0] neighbour_chunk;

  // figures
  longint outputs = 0;
  longint first_output = -1;
  longint last_output = -1;
  int latency_min = 1 << 30;
  int latency_max = -1;
  longint takes [2];
  longint slots_seen = 0;
  longint dips_seen = 0;
  longint decided_outputs = 0;
  longint dip_cycle = 0;
  int source_count [5];
  int code_count [16];
  int tag_count [3];

  function automatic longint ring_to_cycles(real ring_cycles);
    return longint'($ceil(ring_cycles * ring_period_ns / period_ns));
  endfunction

  // lookups of a window taken at edge take, for every order of the register writes still in flight
  function automatic void candidates(longint take, ref int uppers [$]);
    int base;
    int serial;
    uppers.delete();
    base = 0;
    foreach (model.pending[i]) begin
      serial = model.pending[i].serial;
      if (take >= switch_high[serial]) base = serial;
      else break;
    end
    uppers.push_back(base);
    foreach (model.pending[i]) begin
      serial = model.pending[i].serial;
      if (serial > base) begin
        if (take < switch_low[serial]) break;
        uppers.push_back(serial);
      end
    end
  endfunction

  function automatic void refine(longint take, int upto [4], int count, bit matched [4]);
    int first;
    int last;
    int serial;
    int previous;
    first = -1;
    last = -1;
    for (int i = 0; i < count; i++)
      if (matched[i]) begin
        if (first < 0) first = i;
        last = i;
      end
    for (int i = 1; i < count; i++) begin
      serial = upto[i];
      if (i <= first && switch_high[serial] > take) switch_high[serial] = take;
      if (i > last && switch_low[serial] < take + 1) switch_low[serial] = take + 1;
    end
    for (int i = 2; i < count; i++) begin
      previous = upto[i - 1];
      serial = upto[i];
      if (switch_low[serial] < switch_low[previous]) switch_low[serial] = switch_low[previous];
    end
    for (int i = count - 1; i >= 2; i--) begin
      previous = upto[i - 1];
      serial = upto[i];
      if (switch_high[previous] > switch_high[serial]) switch_high[previous] = switch_high[serial];
    end
    for (int i = 1; i < count; i++) begin
      serial = upto[i];
      if (switch_low[serial] > switch_high[serial])
        fail($sformatf("register write %0d seen new and then old (window %0d to %0d)", serial,
                       switch_low[serial], switch_high[serial]));
    end
  endfunction

  function automatic string kind_name(bit mac_based);
    return mac_based ? "MAC-based" : "VID rule";
  endfunction

  function automatic string describe(result_t result);
    return $sformatf("key %09h tags %0d ethertype %04h trie %0d (%s) protocol %0d default %0d index %0d action %08h",
                     result.key, result.tags, result.ethertype, result.trie_action,
                     kind_name(result.trie_mac), result.protocol_action, result.default_action,
                     result.action_index, result.action);
  endfunction

  function automatic bit same_output(result_t result, logic [319:0] data, logic [4:0] port, logic [13:0] length,
                                     logic [4:0] delta);
    logic [319:0] mask;
    mask = byte_mask(result.valid_bytes);
    return ((data ^ result.data) & mask) == 0 && port == result.port && length == result.length &&
           delta == result.delta;
  endfunction

  // the outcome is set from the slot order, old before the slot edge and new from it on, so that a probe does not
  // rest on the order in which the model applies the slot and takes the window
  function automatic void mark_probe(expected_frame frame, int position);
    string place;
    if (frame.count != 1) fail($sformatf("register write in flight during the slot probe at edge %0d", frame.take));
    place = "after";
    if (position == 1) place = "before";
    if (position == 2) place = "at";
    frame.probe = position;
    frame.probe_text = $sformatf("%s the slot edge of a write to %s word %0d%s", place, table_name(probe_table),
                                 probe_word, probe_note);
    frame.count = 1;
    frame.result[0] = probe_outcome[position == 2][position > 1];
    probe_windows++;
  endfunction

  // a lookup with one table word replaced, and the model left as it was
  function automatic result_t lookup_with(window_t window, int table_number, int word, logic [31:0] data);
    result_t result;
    logic [31:0] saved;
    bit known;
    saved = model.table_value(table_number, word);
    known = model.table_is_known(table_number, word);
    model.write_table(table_number, word, data);
    result = model.lookup(window, 0);
    model.write_table(table_number, word, saved);
    if (!known) model.forget_table(table_number, word);
    return result;
  endfunction

  function automatic bit same_result(result_t first, result_t second);
    return first.valid_bytes == second.valid_bytes &&
           same_output(first, second.data, second.port, second.length, second.delta);
  endfunction

  function automatic void take_window(int lane, longint take);
    expected_frame frame;
    int uppers [$];
    frame = new;
    frame.take = take;
    frame.window = lane_window[lane];
    candidates(take, uppers);
    if (uppers.size() > 4) fail("more than four register writes in flight");
    frame.count = uppers.size() > 4 ? 4 : uppers.size();
    for (int i = 0; i < frame.count; i++) begin
      frame.upto[i] = uppers[i];
      frame.result[i] = model.lookup(frame.window, uppers[i]);
      if (!frame.result[i].complete)
        fail($sformatf("lane %s window reaches a table word the bench never wrote: %s", lane == 0 ? "a" : "b",
                       describe(frame.result[i])));
    end
    frame.probe = 0;
    if (probe_active) begin
      if (probe_slot < 0) probe_before[lane] = frame;
      else if (take == probe_slot && lane == LANE_A) mark_probe(frame, 2);
      else if (take == probe_slot + 1) mark_probe(frame, 3);
    end
    expected[lane].push_back(frame);
    takes[lane]++;
  endfunction

  function automatic void check_output(int lane, bit valid, logic [319:0] data, logic [4:0] port, logic [13:0] length,
                                       logic [4:0] delta);
    expected_frame frame;
    bit matched [4];
    bit any;
    int latency;
    string name;
    name = lane == 0 ? "a" : "b";
    if (expected[lane].size() > 0 && expected[lane][0].take + LATENCY < cycle) begin
      frame = expected[lane].pop_front();
      fail($sformatf("lane %s: window taken at edge %0d never left (%s)", name, frame.take, describe(frame.result[0])));
    end
    if (!valid) begin
      if (expected[lane].size() > 0 && expected[lane][0].take + LATENCY == cycle) begin
        frame = expected[lane].pop_front();
        fail($sformatf("lane %s: out_%s_valid low at edge %0d for the window taken at edge %0d", name, name, cycle,
                       frame.take));
      end
      return;
    end
    if (expected[lane].size() == 0) begin
      fail($sformatf("lane %s: out_%s_valid high at edge %0d with no window in flight", name, name, cycle));
      return;
    end
    frame = expected[lane].pop_front();
    latency = int'(cycle - frame.take);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (first_output < 0) first_output = cycle;
    last_output = cycle;
    outputs++;
    if (latency != LATENCY)
      fail($sformatf("lane %s: window taken at edge %0d left after %0d cycles", name, frame.take, latency));
    any = 0;
    for (int i = 0; i < frame.count; i++) begin
      matched[i] = same_output(frame.result[i], data, port, length, delta);
      any = any | matched[i];
    end
    for (int i = frame.count; i < 4; i++) matched[i] = 0;
    if (!any) begin
      if (frame.probe != 0) fail($sformatf("lane %s: slot probe %s", name, frame.probe_text));
      fail($sformatf("lane %s: window taken at edge %0d, port %0d, length %0d: expected %s", name, frame.take,
                     frame.window.port, frame.window.length, describe(frame.result[0])));
      fail($sformatf("  window   %064h", frame.window.data));
      fail($sformatf("  expected %080h valid bytes %0d port %0d length %0d delta %0d", frame.result[0].data,
                     frame.result[0].valid_bytes, frame.result[0].port, frame.result[0].length,
                     $signed(frame.result[0].delta)));
      fail($sformatf("  seen     %080h port %0d length %0d delta %0d", data, port, length, $signed(delta)));
      for (int i = 1; i < frame.count; i++)
        fail($sformatf("  or, with register write %0d applied: %s", frame.upto[i], describe(frame.result[i])));
      return;
    end
    if (frame.probe != 0) probe_passed++;
    if (frame.count > 1) begin
      refine(frame.take, frame.upto, frame.count, matched);
      for (int i = 1; i < frame.count; i++)
        if (matched[i] != matched[0]) begin
          decided_outputs++;
          break;
        end
    end
    for (int i = 0; i < frame.count; i++)
      if (matched[i]) begin
        source_count[frame.result[i].source]++;
        code_count[frame.result[i].action[3:0]]++;
        tag_count[frame.result[i].tags]++;
        break;
      end
  endfunction

  // ready as the enable and the resets give it
  function automatic void check_ready(bit a_ready, bit b_ready);
    int uppers [$];
    bit matched [4];
    int upto [4];
    bit any;
    if (!rst_n) begin
      if (a_ready || b_ready) fail($sformatf("in_x_ready high while rst_n is low (a %0d, b %0d)", a_ready, b_ready));
      dip_seen = 0;
      return;
    end
    candidates(cycle, uppers);
    any = 0;
    for (int i = 0; i < 4; i++) begin
      matched[i] = 0;
      upto[i] = 0;
    end
    for (int i = 0; i < uppers.size() && i < 4; i++) begin
      logic [31:0] control;
      control = model.register(ADDRESS_CONTROL, uppers[i]);
      upto[i] = uppers[i];
      matched[i] = control[0] == a_ready;
      any = any | matched[i];
    end
    if (!any) fail($sformatf("in_a_ready %0d at edge %0d, ENABLE is %0d", a_ready, cycle, !a_ready));
    else if (uppers.size() > 1) refine(cycle, upto, uppers.size() > 4 ? 4 : uppers.size(), matched);
    if (!a_ready) begin
      if (b_ready) fail($sformatf("in_b_ready high while in_a_ready is low at edge %0d", cycle));
      dip_seen = 0;
      return;
    end
    if (b_ready) begin
      dip_seen = 0;
      return;
    end
    if (dip_seen) fail($sformatf("in_b_ready low for a second cycle at edge %0d", cycle));
    dip_seen = 1;
    begin
      int index;
      index = -1;
      foreach (table_queue[i])
        if (table_queue[i].slot < 0) begin
          index = i;
          break;
        end
      if (index < 0) fail($sformatf("in_b_ready low at edge %0d with no table access in flight", cycle));
      else if (table_queue[index].posted >= cycle + 1)
        fail($sformatf("in_b_ready low at edge %0d before the table access crossed", cycle));
      else begin
        table_queue[index].slot = cycle + 1;
        dips_seen++;
        dip_cycle = cycle;
        if (probe_active && probe_slot < 0 && table_queue[index].write &&
            table_queue[index].table_number == probe_table && table_queue[index].word == probe_word) begin
          probe_slot = cycle + 1;
          for (int lane = 0; lane < 2; lane++)
            if (probe_before[lane] != null && probe_before[lane].take == cycle) mark_probe(probe_before[lane], 1);
            else fail($sformatf("no lane-%s window taken at edge %0d, before the slot edge of the probe",
                                lane == LANE_A ? "A" : "B", cycle));
        end
      end
    end
  endfunction

  // the table access whose slot edge this is
  function automatic void apply_slot();
    table_access_t access;
    slotted_write_t done;
    int index;
    index = -1;
    foreach (table_queue[i])
      if (table_queue[i].slot == cycle) begin
        index = i;
        break;
      end
    if (index < 0) return;
    access = table_queue[index];
    table_queue.delete(index);
    slots_seen++;
    if (access.write) begin
      done.table_number = access.table_number;
      done.word = access.word;
      done.old_data = model.table_value(access.table_number, access.word);
      done.old_known = model.table_is_known(access.table_number, access.word);
      done.new_data = access.data;
      done.slot = cycle;
      slotted.push_back(done);
      model.write_table(access.table_number, access.word, access.data);
    end else table_read_answer(access.table_number, access.word);
  endfunction

  function automatic void expire_accesses();
    for (int i = 0; i < table_queue.size(); i++)
      if (table_queue[i].slot < 0 && cycle > table_queue[i].deadline) begin
        if (!table_queue[i].optional)
          fail($sformatf("%s access to %s word %0d posted at edge %0d took no lane-B slot",
                         table_queue[i].write ? "write" : "read", table_name(table_queue[i].table_number),
                         table_queue[i].word, table_queue[i].posted));
        table_queue.delete(i);
        i--;
      end
    while (slotted.size() > 0 && slotted[0].slot + 14 < cycle) void'(slotted.pop_front());
    while (model.pending.size() > 0 && cycle >= switch_high[model.pending[0].serial])
      model.commit_through(model.pending[0].serial);
  endfunction

  // lane drivers
  function automatic void drive_lanes();
    in_a_valid = lane_valid[0];
    in_a_data = lane_window[0].data;
    in_a_port = lane_window[0].port;
    in_a_len = lane_window[0].length;
    in_b_valid = lane_valid[1];
    in_b_data = lane_window[1].data;
    in_b_port = lane_window[1].port;
    in_b_len = lane_window[1].length;
  endfunction

  task automatic core_tick();
    bit took [2];
    bit valid [2];
    logic [319:0] data [2];
    logic [4:0] port [2];
    logic [13:0] length [2];
    logic [4:0] delta [2];
    bit a_ready;
    bit b_ready;
    cycle++;
    valid[0] = out_a_valid === 1'b1;
    valid[1] = out_b_valid === 1'b1;
    data[0] = out_a_data;
    data[1] = out_b_data;
    port[0] = out_a_port;
    port[1] = out_b_port;
    length[0] = out_a_len;
    length[1] = out_b_len;
    delta[0] = out_a_len_delta;
    delta[1] = out_b_len_delta;
    a_ready = in_a_ready === 1'b1;
    b_ready = in_b_ready === 1'b1;
    if (core_checking) begin
      if (out_a_valid !== 1'b0 && out_a_valid !== 1'b1) fail("out_a_valid unknown");
      if (out_b_valid !== 1'b0 && out_b_valid !== 1'b1) fail("out_b_valid unknown");
      if (in_a_ready !== 1'b0 && in_a_ready !== 1'b1) fail("in_a_ready unknown");
      if (in_b_ready !== 1'b0 && in_b_ready !== 1'b1) fail("in_b_ready unknown");
    end

    expire_accesses();
    if (reset_at_edge) apply_slot();
    for (int lane = 0; lane < 2; lane++) begin
      // a window taken just before rst_n fell is lost with the others in flight
      took[lane] = core_checking && reset_at_edge && rst_n && lane_valid[lane] && ready_seen[lane];
      if (took[lane]) take_window(lane, cycle);
    end

    if (core_checking) begin
      if (!rst_n) begin
        for (int lane = 0; lane < 2; lane++)
          if (valid[lane]) fail($sformatf("out_%s_valid high while rst_n is low", lane == 0 ? "a" : "b"));
      end else begin
        check_output(0, valid[0], data[0], port[0], length[0], delta[0]);
        check_output(1, valid[1], data[1], port[1], length[1], delta[1]);
      end
      check_ready(a_ready, b_ready);
    end
    ready_seen[0] = a_ready;
    ready_seen[1] = b_ready;

    for (int lane = 0; lane < 2; lane++) begin
      if (took[lane]) lane_valid[lane] = 0;
      if (!lane_valid[lane] && traffic != TRAFFIC_OFF && random.chance(lane_rate[lane]))
        lane_valid[lane] = next_window(lane, lane_window[lane]);
      if (!lane_valid[lane] && random.chance(50)) begin
        lane_window[lane].data = random.bits256();
        lane_window[lane].port = 5'(random.next());
        lane_window[lane].length = 14'(random.next());
      end
    end
    if (probe_active) begin
      lane_valid[LANE_A] = 1;
      lane_window[LANE_A] = cycle + 1 == probe_slot ? probe_window : probe_side;
      lane_valid[LANE_B] = 1;
      lane_window[LANE_B] = probe_side;
    end
    drive_lanes();
  endtask

  initial begin
    forever begin
      @(posedge clk);
      reset_at_edge = rst_n;
      edges++;
      #1;
      core_tick();
    end
  end

  // traffic
  logic [15:0] ethertypes [$];
  logic [35:0] target_keys [$];
  int target_ports [$];
  window_t frame_list [2][$];
  int list_position [2];
  int tag_percent = 70;

  function automatic window_t build_window(logic [35:0] key, int port, int shape, logic [15:0] ethertype, int length,
                                           bit priority_tagged);
    window_t window;
    logic [7:0] bytes [32];
    logic [255:0] noise;
    logic [15:0] outer;
    logic [15:0] inner;
    int position;
    noise = random.bits256();
    for (int i = 0; i < 32; i++) bytes[i] = noise[8 * i +: 8];
    bytes[6] = key[23:16];
    bytes[7] = key[15:8];
    bytes[8] = key[7:0];
    position = 12;
    if (shape != 0) begin
      case (shape)
        1: begin outer = 16'h88A8; inner = 16'h0; end
        2: begin outer = 16'h8100; inner = 16'h0; end
        3: begin outer = 16'h88A8; inner = 16'h8100; end
        4: begin outer = 16'h8100; inner = 16'h8100; end
        default: begin outer = 16'h88A8; inner = 16'h88A8; end
      endcase
      bytes[12] = outer[15:8];
      bytes[13] = outer[7:0];
      bytes[14] = {bytes[14][7:4], priority_tagged ? 4'h0 : key[35:32]};
      bytes[15] = priority_tagged ? 8'h00 : key[31:24];
      position = 16;
      if (inner == 16'h8100) begin
        bytes[16] = 8'h81;
        bytes[17] = 8'h00;
        position = 20;
      end else if (inner == 16'h88A8) begin
        bytes[16] = 8'h88;
        bytes[17] = 8'hA8;
        position = 0;
      end
    end
    if (position != 0) begin
      bytes[position] = ethertype[15:8];
      bytes[position + 1] = ethertype[7:0];
    end
    for (int i = 0; i < 32; i++) window.data[255 - 8 * i -: 8] = bytes[i];
    window.port = 5'(port);
    window.length = 14'(length);
    return window;
  endfunction

  function automatic int random_length();
    case (random.below(6))
      0: return 64;
      1: return 16375;
      2: return 9216;
      default: return random.between(64, 16375);
    endcase
  endfunction

  function automatic logic [15:0] random_ethertype();
    if (ethertypes.size() > 0 && random.chance(50)) return ethertypes[random.below(ethertypes.size())];
    case (random.below(4))
      0: return 16'h0800;
      1: return 16'h86DD;
      2: return 16'h0806;
      default: return 16'(random.next());
    endcase
  endfunction

  // a window whose tagged VID is the key's, or an untagged or priority-tagged one on a port whose default VID is
  // the key's
  function automatic window_t window_for_key(logic [35:0] key, int port);
    int shape;
    bit priority_tagged;
    int ports [$];
    logic [31:0] setting;
    shape = random.chance(tag_percent) ? random.between(1, 5) : 0;
    priority_tagged = 0;
    if (key[35:24] == 0 && shape != 0) priority_tagged = 1;
    if (shape == 0 || priority_tagged || random.chance(5)) begin
      for (int p = 0; p < 28; p++) begin
        setting = model.register(ADDRESS_PORT_DEFAULT + 16'(p), 32'h7FFF_FFFF);
        if (setting[11:0] == key[35:24]) ports.push_back(p);
      end
      if (ports.size() > 0) begin
        port = ports[random.below(ports.size())];
        if (shape != 0) priority_tagged = 1;
      end else if (shape == 0) shape = 2;
    end
    return build_window(key, port, shape, random_ethertype(), random_length(), priority_tagged);
  endfunction

  function automatic bit complete_window(window_t window);
    int uppers [$];
    result_t result;
    candidates(cycle + 1, uppers);
    foreach (uppers[i]) begin
      result = model.lookup(window, uppers[i]);
      if (!result.complete) return 0;
    end
    result = model.lookup(window, 32'h7FFF_FFFF);
    return result.complete;
  endfunction

  function automatic bit next_window(int lane, output window_t window);
    logic [35:0] key;
    int port;
    for (int attempt = 0; attempt < 16; attempt++) begin
      port = random.below(28);
      case (traffic)
        TRAFFIC_LIST: begin
          if (frame_list[lane].size() == 0) return 0;
          window = frame_list[lane][list_position[lane]];
          list_position[lane] = (list_position[lane] + 1) % frame_list[lane].size();
          return 1;
        end
        TRAFFIC_TARGET: begin
          key = target_keys[random.below(target_keys.size())];
          if (target_ports.size() > 0) port = target_ports[random.below(target_ports.size())];
        end
        default: begin
          if (master.rules.size() == 0 || random.chance(15)) key = {random.next(), 4'(random.next())};
          else begin
            key = key_in_rule(master.rules[random.below(master.rules.size())], random);
            if (random.chance(40)) key[random.below(36)] ^= 1'b1;
          end
        end
      endcase
      window = window_for_key(key, port);
      if (complete_window(window)) return 1;
    end
    return 0;
  endfunction

  // ring side
  class ring_frame;
    int id;
    logic [15:0] word [4];
    int status;
    logic [15:0] returned [4];
    int returned_count;
    bit done;
    bit learn;
  endclass

  typedef struct {
    bit valid;
    bit sof;
    logic [15:0] data;
    int frame;
    int index;
  } ring_item_t;

  typedef struct {
    bit pending;
    logic [7:0] number;
    logic [31:0] data;
    bit free;
  } readback_t;

  ring_item_t ring_queue [$];
  ring_item_t ring_driven;
  ring_frame frames [int];
  int next_frame_id = 1;
  longint ring_cycle = 0;
  bit ring_checking = 0;
  bit ring_reset_at_edge = 1;
  int release_edges = 2;
  int core_release_edges = 3;
  int gap_percent = 0;
  bit ring_trace = 0;

  // node model
  bit ring_framed = 0;
  int held_words = 0;
  int position = -1;
  bit frame_for_node = 0;
  int frame_command = 0;
  int frame_status = 0;
  int frame_id = 0;
  logic [15:0] frame_address;
  logic [15:0] frame_high;
  logic [15:0] frame_high_seen;
  logic [15:0] observed [4];
  bit readback_mismatch = 0;
  readback_t copy [$];
  readback_t readback_now [$];
  readback_t readback_next [$];
  bit read_outstanding = 0;
  bit read_answered = 0;
  bit read_dropping = 0;
  longint read_word3 = 0;
  longint drop_deadline = 0;
  real read_posted_at = 0;
  logic [7:0] read_count = 0;
  logic [7:0] read_number = 0;
  logic [15:0] read_address = 0;
  longint busy_until = -1;
  int statuses [4];
  real frame_started_at = 0;

  function automatic readback_t readback(bit pending, logic [7:0] number, logic [31:0] data);
    readback_t value;
    value.pending = pending;
    value.number = number;
    value.data = data;
    value.free = 0;
    return value;
  endfunction

  function automatic void ring_state_reset();
    ring_framed = 0;
    position = -1;
    frame_for_node = 0;
    readback_now.delete();
    readback_now.push_back(readback(0, 0, 0));
    readback_next.delete();
    read_outstanding = 0;
    read_answered = 0;
    read_dropping = 0;
    read_count = 0;
    busy_until = -1;
  endfunction

  // the answer of a read reaches the bench's readback model when its slot or register is read
  function automatic void set_read_answer(logic [31:0] data, bit free, bit ambiguous_word, logic [31:0] other);
    readback_t value;
    readback_next.delete();
    value = readback(0, read_number, data);
    value.free = free;
    readback_next.push_back(value);
    if (ambiguous_word) readback_next.push_back(readback(0, read_number, other));
    read_answered = 1;
  endfunction

  function automatic void table_read_answer(int table_number, int word);
    if (!model.table_is_known(table_number, word))
      fail($sformatf("read of %s word %0d, which the bench never wrote", table_name(table_number), word));
    set_read_answer(model.table_value(table_number, word), 0, 0, 0);
  endfunction

  // statuses that word 0 of a frame for the node may carry
  function automatic void allowed_statuses(int command, ref bit allowed [4]);
    for (int i = 0; i < 4; i++) allowed[i] = 0;
    if (command < 1 || command > 3) allowed[STATUS_REFUSED] = 1;
    else if (command == COMMAND_READBACK) allowed[STATUS_ACCEPTED] = 1;
    else begin
      allowed[STATUS_ACCEPTED] = 1;
      if (ring_cycle <= busy_until) allowed[STATUS_BUSY] = 1;
    end
    if (core_release_edges < 3) begin
      for (int i = 0; i < 4; i++) allowed[i] = 0;
      allowed[STATUS_REFUSED] = 1;
    end
  endfunction

  function automatic void readback_candidates();
    copy.delete();
    foreach (readback_now[i]) copy.push_back(readback_now[i]);
    if (read_outstanding && (read_answered || read_dropping))
      foreach (readback_next[i]) copy.push_back(readback_next[i]);
  endfunction

  function automatic logic [15:0] copy_word(readback_t value, int index);
    if (index == 1) return {value.pending, 7'h0, value.number};
    if (index == 2) return value.data[31:16];
    return value.data[15:0];
  endfunction

  // ENABLE with no write, or with every write, of CONTROL in flight applied
  function automatic bit enable_settled(output bit enabled);
    logic [31:0] first;
    logic [31:0] last;
    first = model.register(ADDRESS_CONTROL, 0);
    last = model.register(ADDRESS_CONTROL, 32'h7FFF_FFFF);
    enabled = last[0];
    return first[0] == last[0];
  endfunction

  function automatic void post_request();
    int t;
    int serial;
    table_access_t access;
    logic [31:0] data;
    bit complete;
    logic [15:0] address;
    bit settled;
    bit enabled;
    address = frame_address;
    data = {frame_high, ring_driven.data};
    // a request cut off by a core reset between its word 0 and its crossing is dropped
    if (!rst_n || core_reset_asserted_at > frame_started_at) begin
      if (frame_command == COMMAND_READ) begin
        read_count++;
      end
      return;
    end
    t = table_of(address);
    settled = enable_settled(enabled);
    if (t >= 0 && !settled) fail("table access posted while ENABLE is changing");
    if (frame_command == COMMAND_WRITE) begin
      model.write_count++;
      if (t >= 0) begin
        // with the lanes closed the slot shows on no port, and no lookup can see the order
        if (!enabled) model.write_table(t, word_of(address), data);
        else begin
          access.write = 1;
          access.table_number = t;
          access.word = word_of(address);
          access.data = data;
          access.posted = cycle;
          access.deadline = cycle + crossing_cycles;
          access.optional = 0;
          access.slot = -1;
          table_queue.push_back(access);
        end
      end else begin
        serial = model.post_register(address, data);
        if (serial > 0) begin
          register_posted[serial] = cycle;
          switch_low[serial] = cycle - 2;
          switch_high[serial] = cycle + crossing_cycles + 2;
        end
      end
      return;
    end
    read_count++;
    read_number = read_count;
    read_address = address;
    read_outstanding = 1;
    read_answered = 0;
    read_dropping = 0;
    read_word3 = ring_cycle;
    read_posted_at = $realtime;
    busy_until = ring_cycle + 8;
    foreach (readback_now[i]) readback_now[i].pending = 1;
    if (t >= 0) begin
      if (!enabled) table_read_answer(t, word_of(address));
      else begin
        access.write = 0;
        access.table_number = t;
        access.word = word_of(address);
        access.data = 0;
        access.posted = cycle;
        access.deadline = cycle + crossing_cycles;
        access.optional = 0;
        access.slot = -1;
        table_queue.push_back(access);
      end
    end else if (address == ADDRESS_WRITE_COUNT && count_slack > 0)
      set_read_answer(0, 1, 0, 0);
    else if (frames.exists(frame_id) && frames[frame_id].learn)
      set_read_answer(0, 1, 0, 0);
    else begin
      bit ambiguous_register;
      ambiguous_register = 0;
      foreach (ambiguous[i])
        if (ambiguous[i].address == address) begin
          set_read_answer(ambiguous[i].old_data, 0, 1, ambiguous[i].new_data);
          ambiguous_register = 1;
        end
      if (!ambiguous_register) set_read_answer(model.read(address, complete), 0, 0, 0);
    end
  endfunction

  // node model and ring_out check for the word taken at this edge
  function automatic void ring_check();
    ring_item_t word;
    logic [15:0] expected_data;
    bit allowed [4];
    int status;
    ring_frame frame;
    bit frame_known;
    word = ring_driven;
    frame_known = word.frame > 0 && frames.exists(word.frame);
    if (frame_known) frame = frames[word.frame];

    if (ring_trace && (word.valid || !ring_reset_at_edge || release_edges < 2))
      $display("ring %0d at %0.1f: in %0d %0d %04h frame %0d.%0d, out %0d %0d %04h, ring reset at edge %0d", ring_cycle,
               $realtime, word.valid, word.sof, word.data, word.frame, word.index, ring_out_valid, ring_out_sof,
               ring_out_data, !ring_reset_at_edge);
    if (!ring_reset_at_edge) begin
      if (ring_checking && ring_out_valid !== 1'b0) fail("ring_out_valid not low after a ring_clk edge in ring reset");
      ring_state_reset();
      release_edges = 0;
      if (frame_known) begin
        frame.done = 1;
        frame.status = 0;
      end
      return;
    end
    if (release_edges < 2) begin
      release_edges++;
      if (ring_checking && ring_out_valid !== 1'b0)
        fail($sformatf("ring word taken at edge %0d after the ring reset release was not dropped", release_edges));
      if (frame_known) begin
        frame.done = 1;
        frame.status = 0;
      end
      return;
    end

    // after a ring reset no word is decoded or passed on before the first sof
    if (!ring_framed && word.valid && !word.sof) begin
      held_words++;
      if (ring_checking && (ring_out_valid !== 1'b0 || ring_out_sof !== 1'b0))
        fail($sformatf("ring word %04h without sof passed on after the ring reset, before any sof", word.data));
      if (frame_known) begin
        frame.done = 1;
        frame.status = 0;
      end
      return;
    end
    if (word.valid && word.sof) ring_framed = 1;
    if (!ring_checking) return;

    if (!word.valid) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high after an edge with no ring word");
      if (ring_out_sof !== 1'b0) fail("ring_out_sof high after an edge with no ring word");
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring word %04h (sof %0d) not passed on", word.data, word.sof));
      return;
    end
    if (ring_out_sof !== word.sof) fail($sformatf("ring_out_sof %0d for a word with sof %0d", ring_out_sof, word.sof));

    if (word.sof) position = 0;
    else if (position >= 0 && position < 3) position++;
    else position = -1;

    expected_data = word.data;
    if (position == 0) begin
      frame_for_node = word.data[7:0] == VTU_NODE;
      frame_command = int'(word.data[15:12]);
      frame_id = word.frame;
      frame_started_at = $realtime;
      if (frame_for_node) begin
        allowed_statuses(frame_command, allowed);
        status = int'(ring_out_data[11:10]);
        if (!allowed[status])
          fail($sformatf("status %0d on a frame with command %0d (allowed: accepted %0d, busy %0d, refused %0d)",
                         status, frame_command, allowed[1], allowed[2], allowed[3]));
        frame_status = status;
        statuses[status]++;
        expected_data[11:10] = 2'(status);
        if (frame_command == COMMAND_READBACK && status == STATUS_ACCEPTED) begin
          readback_candidates();
          readback_mismatch = 0;
        end
      end
    end else if (position > 0 && frame_for_node) begin
      if (position == 1) frame_address = word.data;
      if (position == 2) frame_high = word.data;
      if (frame_command == COMMAND_READBACK && frame_status == STATUS_ACCEPTED) begin
        readback_t kept [$];
        foreach (copy[i])
          if (copy[i].free && position > 1 || copy_word(copy[i], position) == ring_out_data) kept.push_back(copy[i]);
        if (kept.size() == 0) begin
          fail($sformatf("readback word %0d is %04h, expected %04h (pending %0d, number %0d, data %08h, read %04h)%s",
                         position, ring_out_data, copy_word(copy[0], position),
                         copy[0].pending, copy[0].number, copy[0].data, read_address,
                         copy.size() > 1 ? " or another state" : ""));
          readback_mismatch = 1;
          kept = copy;
        end
        copy = kept;
        observed[position] = ring_out_data;
        expected_data = ring_out_data;
        if (position == 2) frame_high_seen = ring_out_data;
        // after a mismatch take what the node returned, so that one fault is reported once; a pending copy is the
        // state before an answer, never the latest one
        if (position == 3 && readback_mismatch) begin
          readback_now.delete();
          readback_now.push_back(readback(observed[1][15], observed[1][7:0], {observed[2], observed[3]}));
          read_outstanding = observed[1][15];
        end else if (position == 3 && !copy[0].pending) begin
          readback_t chosen;
          chosen = copy[0];
          if (chosen.free) chosen.data = {frame_high_seen, ring_out_data};
          chosen.free = 0;
          readback_now.delete();
          readback_now.push_back(chosen);
          read_outstanding = 0;
          read_dropping = 0;
        end
      end
      if (position == 3 && frame_status == STATUS_ACCEPTED &&
          (frame_command == COMMAND_WRITE || frame_command == COMMAND_READ)) begin
        post_request();
      end
    end
    if (ring_out_data !== expected_data)
      fail($sformatf("ring word %0d of a frame: %04h passed as %04h, expected %04h", position, word.data, ring_out_data,
                     expected_data));
    if (frame_known) begin
      if (word.index == 0) frame.status = frame_for_node ? int'(ring_out_data[11:10]) : 0;
      frame.returned[word.index] = ring_out_data;
      frame.returned_count++;
      if (word.index == 3) frame.done = 1;
    end
  endfunction

  function automatic void read_deadline();
    if (read_outstanding && !read_dropping && ring_cycle > read_word3 + 8) begin
      if (!read_answered) fail("a read has no answer 8 ring_clk cycles after its word 3");
      readback_now = readback_next;
      read_outstanding = 0;
    end
    if (read_outstanding && read_dropping && ring_cycle > drop_deadline) begin
      readback_now = readback_next;
      read_outstanding = 0;
      read_dropping = 0;
    end
  endfunction

  task automatic ring_tick();
    ring_cycle++;
    read_deadline();
    ring_check();
    #1;
    if (ring_queue.size() > 0) ring_driven = ring_queue.pop_front();
    else begin
      ring_driven.valid = 0;
      ring_driven.sof = 0;
      ring_driven.data = 16'(random.next());
      ring_driven.frame = 0;
      ring_driven.index = 0;
    end
    ring_in_valid = ring_driven.valid;
    ring_in_sof = ring_driven.sof;
    ring_in_data = ring_driven.data;
  endtask

  initial begin
    forever begin
      @(posedge ring_clk);
      ring_reset_at_edge = ring_rst_n;
      // core reset as the ring side sees it
      if (!rst_n) core_release_edges = 0;
      else if (core_release_edges < 3) core_release_edges++;
      #1;
      ring_tick();
    end
  end

  // ring master
  function automatic ring_frame make_frame(int command, logic [7:0] node, logic [15:0] address, logic [31:0] data);
    ring_frame frame;
    frame = new;
    frame.id = next_frame_id++;
    frame.word[0] = {4'(command), 2'b00, 2'(random.next()), node};
    frame.word[1] = address;
    frame.word[2] = data[31:16];
    frame.word[3] = data[15:0];
    frame.status = -1;
    frame.returned_count = 0;
    frame.done = 0;
    frame.learn = 0;
    return frame;
  endfunction

  function automatic void queue_word(bit valid, bit sof, logic [15:0] data, int frame, int index);
    ring_item_t item;
    item.valid = valid;
    item.sof = sof;
    item.data = data;
    item.frame = frame;
    item.index = index;
    ring_queue.push_back(item);
  endfunction

  function automatic void queue_gap();
    queue_word(0, 0, 16'(random.next()), 0, 0);
  endfunction

  function automatic void queue_frame(ring_frame frame, int words);
    frames[frame.id] = frame;
    for (int i = 0; i < words; i++) begin
      if (i > 0) while (random.chance(gap_percent)) queue_gap();
      queue_word(1, i == 0, frame.word[i], frame.id, i);
    end
  endfunction

  // a read, then readback frames until the answer with the read's number comes back
  logic [15:0] last_read_address;

  // cycles from the slot edge to the edge at which each macro takes the access
  function automatic int macro_delay(int table_number);
    case (table_number)
      TABLE_PPT: return 9;
      TABLE_XAT: return 12;
      default: return 3 + 2 * table_number;
    endcase
  endfunction

  // resets
  function automatic void core_reset_asserted();
    core_reset_asserted_at = $realtime;
    // restart the ring side count here too, because a reset pulse can fall between two ring_clk edges
    core_release_edges = 0;
    for (int lane = 0; lane < 2; lane++) expected[lane].delete();
    for (int i = 0; i < table_queue.size(); i++)
      if (table_queue[i].slot < 0 || table_queue[i].slot > edges) begin
        table_queue.delete(i);
        i--;
      end
    // the macro takes a write at its edge from flops loaded one edge before, so a reset
    // cancels the write only when it falls ahead of that earlier edge
    foreach (slotted[i])
      if (edges < slotted[i].slot + macro_delay(slotted[i].table_number) - 1) restore_word(slotted[i]);
    slotted.delete();
    model.core_reset();
    ambiguous.delete();
    count_slack = 0;
    if (read_outstanding && !read_dropping) begin
      readback_t dropped;
      read_dropping = 1;
      drop_deadline = ring_cycle + 5;
      dropped = readback_now[0];
      dropped.pending = 0;
      if ($realtime - read_posted_at < ring_period_ns - 2.0 || !read_answered) readback_next.delete();
      readback_next.push_back(dropped);
    end
  endfunction

  function automatic void restore_word(slotted_write_t item);
    model.write_table(item.table_number, item.word, item.old_data);
    if (!item.old_known) model.forget_table(item.table_number, item.word);
  endfunction

  // a ring reset drops the requests still in the crossing, or lets them finish
  function automatic void ring_reset_asserted();
    real now;
    ambiguous_t item;
    now = $realtime;
    for (int i = 0; i < table_queue.size(); i++)
      if (table_queue[i].slot < 0) table_queue[i].optional = 1;
    for (int i = 0; i < model.pending.size(); i++) begin
      if (cycle - register_posted[model.pending[i].serial] <= ring_to_cycles(5.0)) begin
        item.address = model.pending[i].address;
        item.old_data = model.register(item.address, model.pending[i].serial - 1);
        item.new_data = model.pending[i].data & model.register_mask(item.address);
        ambiguous.push_back(item);
        model.pending.delete(i);
        count_slack++;
        model.write_count--;
        i--;
      end
    end
  endfunction

  // programming
  function automatic logic [31:0] random_action(int code);
    logic [31:0] action;
    action = random.next();
    if (code >= 0) action[3:0] = 4'(code);
    else if (random.chance(70)) action[3:0] = 4'(random.below(9));
    return action;
  endfunction

  function automatic rule_t make_rule(logic [11:0] vid, logic [23:0] oui, int length, int action);
    rule_t rule;
    rule.prefix = master.normal({vid, oui}, length);
    rule.length = length;
    rule.action = action;
    return rule;
  endfunction

  // runs
  logic [31:0] saved_default [32];
  logic [31:0] saved_matcher [16];
  vtu_trie_check rule_source;

  // random rules for the runs: mostly VIDs and sparse VID and OUI paths, now and then an OUI prefix
  function automatic rule_t random_rule(int prefix_percent);
    rule_t rule;
    logic [11:0] vid;
    vid = random.chance(60) ? {4'h0, 8'(random.below(64))} : 12'(random.next());
    case (random.below(7))
      0: rule = make_rule(vid, 0, random.between(1, 12), 1);
      1, 2: rule = make_rule(vid, 0, 12, 1);
      default: rule = make_rule(vid, {random.chance(50) ? 8'h00 : 8'(random.next()), 16'(random.next())}, 36, 1);
    endcase
    if (random.chance(prefix_percent))
      rule = make_rule(vid, {random.chance(50) ? 8'h00 : 8'(random.next()), 16'(random.next())},
                       random.between(13, 35), 1);
    rule.action = action_at(random.between(1, 63));
    return rule;
  endfunction

  logic [35:0] target_keys_r2 [$];

  function automatic void r2_keys();
    target_keys_r2.delete();
    target_keys_r2.push_back({12'd70, 24'h001B21});
    target_keys_r2.push_back({12'd64, 24'h123456});
    target_keys_r2.push_back({12'd127, 24'h001B21});
    target_keys_r2.push_back({12'd100, 24'h001B21});
    target_keys_r2.push_back({12'd100, 24'h001B22});
    target_keys_r2.push_back({12'd100, 24'h001C21});
    target_keys_r2.push_back({12'd100, 24'h011B21});
    target_keys_r2.push_back({12'd100, 24'hFF1B21});
    target_keys_r2.push_back({12'd100, 24'h001BA1});
    target_keys_r2.push_back({12'd101, 24'h001B21});
    target_keys_r2.push_back({12'd128, 24'h001B21});
    target_keys_r2.push_back({12'd63, 24'h001B21});
  endfunction

  logic [15:0] cut_words [$];

  // sequences with waits live in a class, so that Verilator calls them rather than copying each one into every caller
  class run_sequence;
    // the sequence resumes between a tick's checks at 1 ns and its drives at 2 ns after the edge
    task next_ring_tick();
      @(posedge ring_clk);
      #(settle_ns);
    endtask

    task next_core_tick();
      @(posedge clk);
      #(settle_ns);
    endtask

    task wait_cycles(int count);
      longint target;
      target = cycle + count;
      while (cycle < target) next_core_tick();
    endtask

    task wait_status(ring_frame frame);
      while (frame.status < 0 && !frame.done) next_ring_tick();
    endtask

    task wait_done(ring_frame frame);
      while (!frame.done) next_ring_tick();
    endtask

    task wait_ring(int count);
      repeat (count) next_ring_tick();
    endtask

    task ring_idle();
      while (ring_queue.size() > 0) next_ring_tick();
      next_ring_tick();
    endtask

    // a write frame, sent again while the node answers busy or refused
    task ring_write(logic [15:0] address, logic [31:0] data);
      ring_frame frame;
      for (int attempt = 0; attempt < 40; attempt++) begin
        frame = make_frame(COMMAND_WRITE, VTU_NODE, address, data);
        queue_frame(frame, 4);
        wait_status(frame);
        if (frame.status == STATUS_ACCEPTED) begin
          frames.delete(frame.id);
          return;
        end
      end
      fail($sformatf("write of %04h never accepted", address));
    endtask

    task ring_writes(ring_write_t writes [$]);
      foreach (writes[i]) ring_write(writes[i].address, writes[i].data);
    endtask

    task ring_read_learn(logic [15:0] address, bit learn, output logic [31:0] data);
      ring_frame frame;
      ring_frame poll;
      logic [7:0] number;
      data = 0;
      for (int attempt = 0; attempt < 40; attempt++) begin
        frame = make_frame(COMMAND_READ, VTU_NODE, address, 0);
        frame.learn = learn;
        queue_frame(frame, 4);
        wait_status(frame);
        if (frame.status == STATUS_ACCEPTED) break;
      end
      if (frame.status != STATUS_ACCEPTED) begin
        fail($sformatf("read of %04h never accepted", address));
        return;
      end
      wait_done(frame);
      number = read_number;
      for (int attempt = 0; attempt < 6; attempt++) begin
        poll = make_frame(COMMAND_READBACK, VTU_NODE, 0, 0);
        queue_frame(poll, 4);
        wait_done(poll);
        if (poll.status == STATUS_ACCEPTED && !poll.returned[1][15] && poll.returned[1][7:0] == number) begin
          data = {poll.returned[2], poll.returned[3]};
          frames.delete(poll.id);
          frames.delete(frame.id);
          return;
        end
        frames.delete(poll.id);
      end
      fail($sformatf("no answer for the read of %04h", address));
    endtask

    task ring_read(logic [15:0] address, output logic [31:0] data);
      ring_read_learn(address, 0, data);
    endtask

    task check_write_count();
      logic [31:0] value;
      int low;
      int high;
      low = model.write_count;
      high = model.write_count + count_slack;
      ring_read(ADDRESS_WRITE_COUNT, value);
      if (count_slack > 0) begin
        if (int'(value) < low % 65536 || int'(value) > high % 65536)
          fail($sformatf("WRITE_COUNT %0d, expected %0d to %0d", value, low, high));
        model.write_count = int'(value);
        count_slack = 0;
      end
    endtask

    task assert_core_reset();
      rst_n = 0;
      core_reset_asserted();
      #0.5;
      if (in_a_ready !== 1'b0 || in_b_ready !== 1'b0) fail("in_x_ready not low right after rst_n fell");
      if (out_a_valid !== 1'b0 || out_b_valid !== 1'b0) fail("out_x_valid not low right after rst_n fell");
    endtask

    task release_core_reset();
      rst_n = 1;
    endtask

    task assert_ring_reset();
      ring_rst_n = 0;
      ring_reset_asserted();
    endtask

    // reads every ambiguous register, and keeps what the block holds
    task resolve_ambiguous();
      logic [31:0] value;
      ambiguous_t item;
      int serial;
      check_write_count();
      while (ambiguous.size() > 0) begin
        item = ambiguous[0];
        ring_read(item.address, value);
        if (value != item.old_data && value != item.new_data)
          fail($sformatf("register %04h holds %08h, neither the old %08h nor the new %08h", item.address, value,
                         item.old_data, item.new_data));
        void'(ambiguous.pop_front());
        serial = model.post_register(item.address, value);
        switch_low[serial] = cycle - 2;
        switch_high[serial] = cycle;
        model.commit_through(serial);
      end
    endtask

    task enable_lanes(bit on);
      ring_write(ADDRESS_CONTROL, {31'h0, on});
    endtask

    task write_actions(int first, int count);
      for (int i = first; i < first + count; i++) ring_write(ADDRESS_XAT + 16'(action_at(i)), random_action(-1));
    endtask

    task write_protocols(int matchers);
      logic [31:0] value;
      for (int m = 0; m < matchers; m++) begin
        ethertypes.push_back(m == 0 ? 16'h88CC : m == 1 ? 16'h8863 : m == 2 ? 16'h0806 : 16'(16'h9000 + m));
        write_matcher(m, {15'h0, 1'b1, ethertypes[m]});
      end
      ethertypes.push_back(16'h22F0);
      ethertypes.push_back(16'h8809);
      for (int p = 0; p < 28; p++)
        for (int w = 0; w < (matchers + 1) / 2; w++) begin
          value[15:0] = {8'(random.next()), random.chance(25) ? 8'h00 : 8'(action_at(random.between(1, 63)))};
          value[31:16] = {8'(random.next()), random.chance(25) ? 8'h00 : 8'(action_at(random.between(1, 63)))};
          ring_write(ADDRESS_PPT + 16'(p * 8 + w), value);
        end
    endtask

    task insert_rule(rule_t rule, output bit done);
      ring_write_t writes [$];
      done = master.insert(rule, writes);
      if (done) ring_writes(writes);
    endtask

    task remove_rule(int index);
      ring_write_t writes [$];
      if (master.remove(index, writes)) ring_writes(writes);
    endtask

    // a mix of VID ranges, VIDs, and VID and OUI rules on sparse and full paths
    task write_rule_mix(int count);
      bit done;
      rule_t rule;
      int shape;
      logic [11:0] vid;
      insert_rule(make_rule(12'h040, 0, 6, 3), done);
      insert_rule(make_rule(12'h064, 24'h001B21, 36, 4), done);
      insert_rule(make_rule(12'h064, 24'h001B22, 36, 5), done);
      insert_rule(make_rule(12'h064, 24'h00A0C9, 36, 6), done);
      insert_rule(make_rule(12'h064, 24'h080000, 36, 7), done);
      insert_rule(make_rule(12'h0C8, 24'h000C00, 22, 8), done);
      insert_rule(make_rule(12'h0C8, 24'h000C29, 36, 9), done);
      insert_rule(make_rule(12'h200, 0, 3, 10), done);
      insert_rule(make_rule(12'h123, 0, 12, 11), done);
      for (int i = 0; i < count; i++) begin
        shape = random.below(8);
        vid = 12'(random.below(4096));
        if (random.chance(50)) vid = {4'h1, 8'(random.below(16))};
        case (shape)
          0: rule = make_rule(vid, 0, random.between(1, 12), action_at(random.between(1, 63)));
          1, 2: rule = make_rule(vid, 0, 12, action_at(random.between(1, 63)));
          default: rule = make_rule(vid, {random.chance(50) ? 8'h00 : 8'h0C, 16'(random.next())}, 36,
                                    action_at(random.between(1, 63)));
        endcase
        insert_rule(rule, done);
      end
    endtask

    task start_traffic(int kind, int rate_a, int rate_b);
      traffic = kind;
      lane_rate[0] = rate_a;
      lane_rate[1] = rate_b;
    endtask

    task stop_traffic();
      traffic = TRAFFIC_OFF;
      wait_cycles(2);
      for (int lane = 0; lane < 2; lane++) lane_valid[lane] = 0;
      drive_lanes();
      wait_cycles(LATENCY + 3);
    endtask

    // start of every run
    task start();
      logic [31:0] value;
      ring_write_t writes [$];
      rst_n = 1;
      ring_rst_n = 1;
      scan_en = 0;
      scan_mode = 0;
      scan_in = 0;
      ring_in_valid = 0;
      ring_in_sof = 0;
      ring_in_data = 0;
      for (int lane = 0; lane < 2; lane++) begin
        lane_valid[lane] = 0;
        lane_window[lane].data = 0;
        lane_window[lane].port = 0;
        lane_window[lane].length = 64;
        list_position[lane] = 0;
        ready_seen[lane] = 0;
        takes[lane] = 0;
        lane_rate[lane] = 0;
      end
      ring_driven.valid = 0;
      ring_driven.sof = 0;
      ring_driven.data = 0;
      ring_driven.frame = 0;
      ring_driven.index = 0;
      drive_lanes();
      for (int i = 0; i < 4; i++) statuses[i] = 0;
      for (int i = 0; i < 5; i++) source_count[i] = 0;
      for (int i = 0; i < 16; i++) code_count[i] = 0;
      for (int i = 0; i < 3; i++) tag_count[i] = 0;
      #2;
      rst_n = 0;
      ring_rst_n = 0;
      core_reset_asserted();
      ring_reset_asserted();
      ring_state_reset();
      wait_cycles(3);
      core_checking = 1;
      next_ring_tick();
      ring_checking = 1;
      wait_ring(2);
      #7;
      ring_rst_n = 1;
      wait_cycles(3);
      #3;
      release_core_reset();
      wait_ring(6);
      ring_read_learn(ADDRESS_INFO, 1, value);
      if (value < 5 || value > 7) begin
        fail($sformatf("INFO gives ROOT_BITS %0d, outside 5 to 7", value));
        value = 6;
      end
      root_bits = int'(value);
      model = new(root_bits);
      master = new(root_bits);
      rule_source = new(root_bits, longint'(seed) + 7);
      $display("ROOT_BITS %0d", root_bits);

      // every level word to 0 before the lanes open
      master.clear(writes);
      ring_writes(writes);
    endtask

    task finish_run();
      stop_traffic();
      ring_idle();
      wait_ring(10);
      for (int lane = 0; lane < 2; lane++)
        if (expected[lane].size() > 0) fail($sformatf("lane %s: %0d windows never left", lane == 0 ? "a" : "b",
                                                     expected[lane].size()));
      foreach (table_queue[i])
        if (!table_queue[i].optional) fail("a table access never took its slot");
      if (outputs > 0) begin
        $display("FIGURE latency_min_cycles %0d", latency_min);
        $display("FIGURE latency_max_cycles %0d", latency_max);
      end
      $display("outputs by source: MAC-based rule %0d, VID rule %0d, protocol %0d, port default %0d, none %0d",
               source_count[SOURCE_TRIE_MAC], source_count[SOURCE_TRIE_VID], source_count[SOURCE_PROTOCOL],
               source_count[SOURCE_DEFAULT], source_count[SOURCE_NONE]);
      $display("outputs by tag count: %0d %0d %0d", tag_count[0], tag_count[1], tag_count[2]);
      $display("outputs by edit code: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", code_count[0],
               code_count[1], code_count[2], code_count[3], code_count[4], code_count[5], code_count[6], code_count[7],
               code_count[8], code_count[9], code_count[10], code_count[11], code_count[12], code_count[13],
               code_count[14], code_count[15]);
      $display("frames taken: lane a %0d, lane b %0d; lane-B slots %0d", takes[0], takes[1], slots_seen);
      $display("outputs that showed a register write's edge %0d", decided_outputs);
      $display("edges %0d; ring statuses: accepted %0d, busy %0d, refused %0d", cycle, statuses[1], statuses[2],
               statuses[3]);
    endtask

    task write_default(int port, logic [31:0] value);
      saved_default[port] = value;
      ring_write(ADDRESS_PORT_DEFAULT + 16'(port), value);
    endtask

    task write_matcher(int index, logic [31:0] value);
      saved_matcher[index] = value;
      ring_write(ADDRESS_MATCHER + 16'(index), value);
    endtask

    // root entries, defaults and matchers again after a core reset
    task restore_registers();
      for (int i = 0; i < (1 << root_bits); i++)
        if (master.root[i] != 0) ring_write(ADDRESS_ROOT + 16'(i), {16'h0, master.root[i]});
      for (int p = 0; p < 32; p++)
        if (saved_default[p] != 0) ring_write(ADDRESS_PORT_DEFAULT + 16'(p), saved_default[p]);
      for (int m = 0; m < 16; m++)
        if (saved_matcher[m] != 0) ring_write(ADDRESS_MATCHER + 16'(m), saved_matcher[m]);
    endtask

    task setup_tables(int rules, int vid_range);
      write_actions(0, 64);
      for (int p = 0; p < 28; p++)
        write_default(p, {8'h0, random.chance(20) ? 8'h00 : 8'(action_at(random.between(1, 63))), 4'h0,
                          12'(random.below(vid_range))});
      write_protocols(4);
      write_rule_mix(rules);
    endtask

    task open_lanes();
      enable_lanes(1);
      ring_idle();
      wait_cycles(crossing_cycles + 4);
    endtask

    // ring traffic that is not a request: other nodes, refused commands, cut frames, extra words, readbacks
    task ring_noise();
      ring_frame frame;
      ring_frame next;
      logic [7:0] node;
      int words;
      case (random.below(6))
        0: begin
          node = 8'(random.next());
          if (node == VTU_NODE) node = 8'h57;
          frame = make_frame(random.below(16), node, 16'(random.next()), random.next());
          frame.word[0][11:10] = 2'(random.next());
          queue_frame(frame, 4);
          wait_done(frame);
        end
        1: begin
          frame = make_frame(random.chance(50) ? 0 : random.between(4, 15), VTU_NODE, ADDRESS_CONTROL, 0);
          queue_frame(frame, 4);
          wait_done(frame);
        end
        2: begin
          words = random.between(1, 3);
          frame = make_frame(COMMAND_WRITE, VTU_NODE, ADDRESS_PORT_DEFAULT + 16'd31, random.next());
          queue_frame(frame, words);
          next = make_frame(COMMAND_READBACK, VTU_NODE, 0, 0);
          queue_frame(next, 4);
          wait_done(next);
          frames.delete(next.id);
        end
        3: begin
          frame = make_frame(COMMAND_READBACK, VTU_NODE, 16'(random.next()), random.next());
          queue_frame(frame, 4);
          repeat (random.between(1, 3)) queue_word(1, 0, 16'(random.next()), 0, 0);
          wait_done(frame);
        end
        4: begin
          frame = make_frame(COMMAND_READBACK, VTU_NODE, 0, 0);
          queue_frame(frame, 4);
          wait_done(frame);
        end
        default: begin
          gap_percent = 40;
          ring_write(ADDRESS_XAT + 16'd255, random.next());
          gap_percent = 0;
        end
      endcase
      if (frame != null) frames.delete(frame.id);
    endtask

    task check_image();
      rule_source.compare(master, 64, "master image");
      errors += rule_source.errors;
      rule_source.errors = 0;
    endtask

    task run_workload();
      setup_tables(40, 512);
      open_lanes();
      start_traffic(TRAFFIC_RULES, 100, 100);
      while (takes[0] < frames_per_lane || takes[1] < frames_per_lane) wait_cycles(1);
      stop_traffic();
      if (outputs > 0)
        $display("FIGURE classifications_per_cycle %0.3f", real'(outputs) / real'(last_output - first_output + 1));
      check_write_count();
    endtask

    // every edit code on 0, 1 and 2 tags at 64, 9,216 and 16,375 bytes, and priority-tagged frames
    task run_edits();
      bit done;
      int index;
      logic [35:0] key;
      int lengths [3];
      int vid;
      lengths[0] = 64;
      lengths[1] = 9216;
      lengths[2] = 16375;
      ring_write(ADDRESS_XAT, random_action(-1));
      for (int code = 0; code < 16; code++) ring_write(ADDRESS_XAT + 16'(1 + code), random_action(code));
      ring_write(ADDRESS_XAT + 16'd17, random_action(1));
      ring_write(ADDRESS_XAT + 16'd18, random_action(6));
      ring_write(ADDRESS_XAT + 16'd19, random_action(8));
      for (int p = 0; p < 16; p++) write_default(p, {8'h0, 8'(1 + p), 4'h0, 12'(random.between(1, 4095))});
      write_default(20, {8'h0, 8'd18, 4'h0, 12'h0AB});
      write_default(21, {8'h0, 8'd19, 4'h0, 12'h0AC});
      insert_rule(make_rule(12'h0AB, 0, 12, 17), done);
      for (int repeat_index = 0; repeat_index < 2; repeat_index++)
        for (int p = 0; p < 16; p++)
          for (int shape = 0; shape < 6; shape++)
            for (int l = 0; l < 3; l++) begin
              vid = random.between(1, 4095);
              if (vid >= 12'h080 && vid < 12'h0C0) vid = 12'h300;
              key = {12'(vid), 24'(random.next())};
              frame_list[repeat_index].push_back(build_window(key, p, shape, random_ethertype(), lengths[l],
                                                              shape != 0 && random.chance(20)));
            end
      for (int lane = 0; lane < 2; lane++)
        for (int i = 0; i < 24; i++) begin
          key = {12'h0AB, 24'(random.next())};
          frame_list[lane].push_back(build_window(key, 20 + (i & 1), i % 6, random_ethertype(), lengths[i % 3],
                                                  (i % 6) != 0));
        end
      open_lanes();
      start_traffic(TRAFFIC_LIST, 100, 100);
      while (takes[0] < frame_list[0].size() || takes[1] < frame_list[1].size()) wait_cycles(1);
      stop_traffic();
      start_traffic(TRAFFIC_LIST, 60, 80);
      wait_cycles(300);
      stop_traffic();

      // every bit of every port's default action, then its complement, with the trie missing
      for (int pass = 0; pass < 2; pass++) begin
        for (int p = 0; p < 28; p++) begin
          index = pass == 0 ? 8'h40 + p : 8'hBF - p;
          if (!model.table_is_known(TABLE_XAT, index)) ring_write(ADDRESS_XAT + 16'(index), random_action(-1));
          vid = random.between(12'h100, 12'hFFF);
          write_default(p, {8'h0, 8'(index), 4'h0, 12'(vid)});
        end
        for (int lane = 0; lane < 2; lane++) begin
          frame_list[lane].delete();
          list_position[lane] = 0;
          for (int p = 0; p < 28; p++)
            for (int shape = 0; shape < 3; shape++) begin
              key = {12'(random.between(12'h100, 12'hFFF)), 24'(random.next())};
              frame_list[lane].push_back(build_window(key, p, shape * 2, random_ethertype(), lengths[shape],
                                                      shape == 2));
            end
        end
        ring_idle();
        wait_cycles(crossing_cycles + 4);
        start_traffic(TRAFFIC_LIST, 100, 100);
        wait_cycles(frame_list[0].size() + 4);
        stop_traffic();
      end
    endtask

    // keys inside a rule and beside it at each of its last bits, and keys of the other rules
    function void step_keys(rule_t rule);
      logic [35:0] key;
      target_keys.delete();
      for (int i = 0; i < 8; i++) target_keys.push_back(key_in_rule(rule, random));
      for (int i = 1; i <= 6 && i <= rule.length; i++) begin
        key = key_in_rule(rule, random);
        key[36 - rule.length + i - 1] = !key[36 - rule.length + i - 1];
        target_keys.push_back(key);
      end
      foreach (master.rules[i])
        if (random.chance(50)) target_keys.push_back(key_in_rule(master.rules[i], random));
    endfunction

    // nested rules, sparse paths, and the write count of each kind of change
    task run_trie();
      vtu_trie_check check;
      count_step_t steps [$];
      ring_write_t writes [$];
      int counts [5];
      logic [31:0] count_start;
      logic [31:0] count_end;
      bit done;
      for (int b = 5; b <= 7; b++) begin
        check = new(b, longint'(seed) + 100 + b);
        check.counts();
        check.random_changes(60);
        $display("trie model at ROOT_BITS %0d: %0d errors", b, check.errors);
        errors += check.errors;
      end

      write_actions(0, 64);
      for (int p = 0; p < 28; p++)
        write_default(p, {8'h0, 8'(action_at(random.between(0, 63))), 4'h0, 12'(random.below(256))});
      open_lanes();
      start_traffic(TRAFFIC_TARGET, 100, 100);
      target_keys.delete();
      foreach (target_keys_r2[i]) target_keys.push_back(target_keys_r2[i]);

      // a VID range, then a VID and OUI inside it, deleted in both orders
      for (int order = 0; order < 2; order++) begin
        insert_rule(make_rule(12'h040, 0, 6, 3), done);
        wait_cycles(40);
        insert_rule(make_rule(12'h064, 24'h001B21, 36, 4), done);
        wait_cycles(60);
        check_image();
        if (order == 0) begin
          remove_rule(master.find({12'h040, 24'h0}, 6));
          wait_cycles(40);
          remove_rule(master.find({12'h064, 24'h001B21}, 36));
        end else begin
          remove_rule(master.find({12'h064, 24'h001B21}, 36));
          wait_cycles(40);
          remove_rule(master.find({12'h040, 24'h0}, 6));
        end
        wait_cycles(40);
        check_image();
      end

      // each kind of change: the master's writes by level, WRITE_COUNT, and lookups of keys in and beside the
      // rule before, during and after the change
      count_scenario(root_bits, steps);
      foreach (steps[i]) begin
        step_keys(steps[i].rule);
        wait_cycles(40);
        ring_read(ADDRESS_WRITE_COUNT, count_start);
        if (steps[i].deletion) done = master.remove(master.find(steps[i].rule.prefix, steps[i].rule.length), writes);
        else done = master.insert(steps[i].rule, writes);
        if (!done) fail($sformatf("%s: no room", steps[i].name));
        level_counts(writes, counts);
        if (counts != steps[i].writes)
          fail($sformatf("%s: the master writes %s, expected %s", steps[i].name, count_text(counts),
                         count_text(steps[i].writes)));
        ring_writes(writes);
        ring_read(ADDRESS_WRITE_COUNT, count_end);
        if (count_end - count_start != count_total(steps[i].writes))
          fail($sformatf("%s: WRITE_COUNT went from %0d to %0d, expected %0d writes", steps[i].name,
                         count_start, count_end, count_total(steps[i].writes)));
        ring_idle();
        wait_cycles(crossing_cycles + 40);
        check_image();
      end
      start_traffic(TRAFFIC_RULES, 100, 100);

      // VID-only and VID and OUI rules together
      write_rule_mix(12);
      check_image();
      wait_cycles(600);
    endtask

    // readback after one, two and three frames, busy answers, read numbers and a core reset during a read
    task run_readback();
      logic [31:0] value;
      ring_frame frame [4];
      logic [15:0] addresses [$];
      int index;
      setup_tables(10, 256);
      for (int w = 0; w < 8; w++) ring_write(ADDRESS_LEVEL1 + 16'(500 + w), random.next());
      open_lanes();
      start_traffic(TRAFFIC_RULES, 90, 90);

      addresses.push_back(ADDRESS_CONTROL);
      addresses.push_back(ADDRESS_WRITE_COUNT);
      addresses.push_back(ADDRESS_INFO);
      addresses.push_back(16'h0003);
      for (int i = 0; i < 6; i++) addresses.push_back(ADDRESS_ROOT + 16'(random.below(1 << root_bits)));
      addresses.push_back(ADDRESS_ROOT + 16'(1 << root_bits));
      addresses.push_back(ADDRESS_ROOT + 16'd127);
      for (int i = 0; i < 3; i++) addresses.push_back(ADDRESS_PORT_DEFAULT + 16'(random.below(28)));
      addresses.push_back(ADDRESS_PORT_DEFAULT + 16'd32);
      for (int i = 0; i < 3; i++) addresses.push_back(ADDRESS_MATCHER + 16'(random.below(4)));
      addresses.push_back(ADDRESS_MATCHER + 16'd16);
      addresses.push_back(16'h0400);
      addresses.push_back(16'h1900);
      addresses.push_back(16'h1B00);
      addresses.push_back(16'hFFFF);
      for (int w = 0; w < 8; w++) addresses.push_back(ADDRESS_LEVEL1 + 16'(500 + w));
      for (int i = 0; i < 6; i++) addresses.push_back(ADDRESS_XAT + 16'(action_at(random.below(64))));
      for (int i = 0; i < 4; i++) addresses.push_back(ADDRESS_PPT + 16'(random.below(28) * 8));
      foreach (master.used[k, w])
        if (master.used[k][w] && random.chance(2)) addresses.push_back(table_address(k, w));

      // read, then three readback frames back to back, at phases that move with idle ring cycles
      foreach (addresses[i]) begin
        index = 0;
        frame[0] = make_frame(COMMAND_READ, VTU_NODE, addresses[i], random.next());
        for (int j = 1; j < 4; j++)
          frame[j] = make_frame(COMMAND_READBACK, VTU_NODE, 16'(random.next()), random.next());
        for (int j = 0; j < 4; j++) queue_frame(frame[j], 4);
        for (int j = 0; j < 4; j++) wait_done(frame[j]);
        if (frame[0].status != STATUS_ACCEPTED) fail("a read after an idle ring was not accepted");
        else if (frame[3].returned[1] != {8'h00, read_number})
          fail($sformatf("the third frame after the read of %04h returned pending and number %04h, expected %04h",
                         addresses[i], frame[3].returned[1], {8'h00, read_number}));
        for (int j = 0; j < 4; j++) frames.delete(frame[j].id);
        wait_ring(random.between(0, 9));
      end

      // a write or a read right after a read may be busy, and is sent again
      for (int i = 0; i < 12; i++) begin
        frame[0] = make_frame(COMMAND_READ, VTU_NODE, ADDRESS_XAT + 16'(action_at(random.below(64))), 0);
        queue_frame(frame[0], 4);
        wait_status(frame[0]);
        if (i % 2 == 0) ring_write(ADDRESS_XAT + 16'(action_at(random.below(64))), random_action(-1));
        else ring_read(ADDRESS_LEVEL1 + 16'(500 + random.below(8)), value);
        frames.delete(frame[0].id);
        wait_ring(random.between(0, 5));
      end

      // read numbers past 255
      for (int i = 0; i < 260; i++) begin
        frame[0] = make_frame(COMMAND_READ, VTU_NODE, ADDRESS_INFO, 0);
        frame[1] = make_frame(COMMAND_READBACK, VTU_NODE, 0, 0);
        frame[2] = make_frame(COMMAND_READBACK, VTU_NODE, 0, 0);
        for (int j = 0; j < 3; j++) queue_frame(frame[j], 4);
        for (int j = 0; j < 3; j++) wait_done(frame[j]);
        for (int j = 0; j < 3; j++) frames.delete(frame[j].id);
      end
      repeat (20) ring_noise();

      // a core reset while a table read is outstanding drops it
      for (int i = 0; i < 2; i++) begin
        frame[0] = make_frame(COMMAND_READ, VTU_NODE, ADDRESS_LEVEL1 + 16'(500 + i), 0);
        queue_frame(frame[0], 4);
        wait_done(frame[0]);
        #(i == 0 ? 1.0 : 30.0);
        assert_core_reset();
        frame[1] = make_frame(COMMAND_READBACK, VTU_NODE, 0, 0);
        queue_frame(frame[1], 4);
        wait_done(frame[1]);
        wait_ring(8);
        frame[2] = make_frame(COMMAND_READBACK, VTU_NODE, 0, 0);
        queue_frame(frame[2], 4);
        wait_done(frame[2]);
        if (frame[2].status != STATUS_REFUSED) fail("a readback frame during a core reset was not refused");
        #(offset(40));
        release_core_reset();
        wait_ring(5);
        frame[3] = make_frame(COMMAND_READBACK, VTU_NODE, 0, 0);
        queue_frame(frame[3], 4);
        wait_done(frame[3]);
        if (frame[3].returned[1][15]) fail("the read dropped by the core reset still shows pending");
        for (int j = 0; j < 4; j++) frames.delete(frame[j].id);
        restore_registers();
        open_lanes();
      end
      ring_read(ADDRESS_LEVEL1 + 16'd502, value);
      check_write_count();
      wait_cycles(100);
    endtask

    // outputs of the side and slot windows with the old and the new word, once the ring and the slots are idle
    task probe_prepare(int table_number, int word, logic [31:0] data, window_t side, window_t slot_window);
      logic [31:0] old_data;
      ring_idle();
      while (table_queue.size() > 0) wait_cycles(1);
      old_data = model.table_value(table_number, word);
      probe_outcome[0][0] = lookup_with(side, table_number, word, old_data);
      probe_outcome[0][1] = lookup_with(side, table_number, word, data);
      probe_outcome[1][0] = lookup_with(slot_window, table_number, word, old_data);
      probe_outcome[1][1] = lookup_with(slot_window, table_number, word, data);
      for (int i = 0; i < 2; i++)
        if (!probe_outcome[i][0].complete || !probe_outcome[i][1].complete)
          fail($sformatf("slot probe of %s word %0d reaches a word the bench never wrote", table_name(table_number),
                         word));
    endtask

    // one table write, with both lanes offered the side window at every edge but the slot edge, where lane A
    // reads the written word through the slot window and lane B takes nothing
    task probe_write(int table_number, int word, logic [31:0] data, window_t side, window_t slot_window);
      probe_prepare(table_number, word, data, side, slot_window);
      for (int i = 0; i < 2; i++)
        if (same_result(probe_outcome[i][0], probe_outcome[i][1]))
          fail($sformatf("slot probe of %s word %0d: %08h and %08h give the same output (%s)",
                         table_name(table_number), word, model.table_value(table_number, word), data,
                         describe(probe_outcome[i][0])));
      probe_run(table_number, word, data, side, slot_window);
    endtask

    // one table write, with lane A reading word neighbour, one address bit away, at the slot edge. A read that
    // took the written word instead would change the output.
    task probe_neighbour(int table_number, int word, logic [31:0] data, window_t side, window_t slot_window,
                         int neighbour, bit side_reads_word);
      result_t forwarded;
      probe_prepare(table_number, word, data, side, slot_window);
      if (side_reads_word && same_result(probe_outcome[0][0], probe_outcome[0][1]))
        fail($sformatf("neighbour probe of %s word %0d: the side window does not read the written word",
                       table_name(table_number), word));
      if (!side_reads_word && !same_result(probe_outcome[0][0], probe_outcome[0][1]))
        fail($sformatf("neighbour probe of %s word %0d: the side window reads the written word",
                       table_name(table_number), word));
      if (!same_result(probe_outcome[1][0], probe_outcome[1][1]))
        fail($sformatf("neighbour probe of %s word %0d: the slot window reads the written word",
                       table_name(table_number), word));
      forwarded = lookup_with(slot_window, table_number, neighbour, data);
      if (same_result(forwarded, probe_outcome[1][1]))
        fail($sformatf("neighbour probe of %s word %0d: word %0d gives the same output holding %08h (%s)",
                       table_name(table_number), word, neighbour, data, describe(forwarded)));
      probe_note = $sformatf(", word %0d read at it", neighbour);
      probe_run(table_number, word, data, side, slot_window);
      probe_note = "";
    endtask

    task probe_run(int table_number, int word, logic [31:0] data, window_t side, window_t slot_window);
      int limit;
      probe_table = table_number;
      probe_word = word;
      probe_side = side;
      probe_window = slot_window;
      probe_slot = -1;
      probe_before[LANE_A] = null;
      probe_before[LANE_B] = null;
      probe_active = 1;
      probe_writes++;
      ring_write(table_address(table_number, word), data);
      limit = 4 * crossing_cycles + 40;
      while ((probe_slot < 0 || cycle < probe_slot + 1) && limit > 0) begin
        wait_cycles(1);
        limit--;
      end
      if (probe_slot < 0)
        fail($sformatf("the write to %s word %0d took no lane-B slot", table_name(table_number), word));
      probe_active = 0;
    endtask

    function automatic window_t probe_key_window(logic [35:0] key, logic [15:0] ethertype);
      return build_window(key, 9, 1, ethertype, random_length(), 0);
    endfunction

    // a write to each half of every macro, read by lane A in the cycle of the write and by both lanes beside it
    task probe_slots(int root_index [2], int node1 [2], int node [2]);
      int s1;
      int word;
      logic [31:0] original;
      logic [31:0] other;
      logic [35:0] key [2];
      window_t window [2];
      logic [31:0] action [2];
      s1 = 12 - root_bits;

      // trie levels: the first word of a node, both halves changed and then put back
      for (int level = 1; level <= 4; level++)
        for (int bank = 0; bank < 2; bank++) begin
          word = level == 1 ? node1[bank] / 2 : node[bank] / 2;
          original = model.table_value(level - 1, word);
          other = {result_entry(34, level == 1 ? s1 : 8), result_entry(33, level == 1 ? s1 : 8)};
          for (int half = 0; half < 2; half++) begin
            if (level == 1) key[half] = {12'((root_index[bank] << s1) | half), 24'(random.next())};
            else begin
              key[half] = {12'((root_index[bank] << s1) | 2), 8'h02, 8'h02, 8'(random.next())};
              key[half][(4 - level) * 8 +: 8] = 8'(half);
            end
            window[half] = probe_key_window(key[half], 16'h0800);
          end
          probe_write(level - 1, word, other, window[1], window[0]);
          probe_write(level - 1, word, original, window[0], window[1]);
        end

      // PPT: the entries of port 9 for matchers 0 and 1, under a VID whose root entry is empty
      word = 9 * 8;
      original = model.table_value(TABLE_PPT, word);
      other = {16'h0022, 16'h0021};
      for (int half = 0; half < 2; half++)
        window[half] = probe_key_window({12'((3 << s1) | 5), 24'(random.next())}, ethertypes[half]);
      probe_write(TABLE_PPT, word, other, window[1], window[0]);
      probe_write(TABLE_PPT, word, original, window[0], window[1]);

      // XAT: the action of a level-1 result, written twice with every byte changed
      action[0] = {12'h5A3, 12'h1D2, 3'd6, 1'b0, 4'd3};
      action[1] = {12'h6C9, 12'h0F1, 3'd1, 1'b1, 4'd8};
      window[0] = probe_key_window({12'(root_index[0] << s1), 24'(random.next())}, 16'h0800);
      for (int i = 0; i < 2; i++) probe_write(TABLE_XAT, action_at(1), action[i], window[0], window[0]);

      wait_cycles(LATENCY + 4);
      if (probe_writes != 20 || probe_windows != 5 * probe_writes || probe_passed != probe_windows)
        fail($sformatf("slot probes: %0d windows around %0d writes, %0d outputs matched, expected 100 around 20",
                       probe_windows, probe_writes, probe_passed));
      $display("slot probes: %0d table writes, %0d windows matched", probe_writes, probe_passed);
    endtask

    // table writes on every macro and register writes while both lanes read them in every cycle
    task run_collisions();
      int node1 [2];
      int node [2];
      int root_index [2];
      int s1;
      int single [2];
      int covering [2][4];
      logic [15:0] targets [$];
      logic [31:0] values [$][2];
      logic [31:0] pair [2];
      logic [15:0] address;
      int port_index;
      s1 = 12 - root_bits;
      node1[0] = 1 << s1;
      node1[1] = 512 + (1 << s1);
      node[0] = 256;
      node[1] = 768;
      root_index[0] = 1;
      root_index[1] = 2;
      single[0] = 20;
      single[1] = 532;

      // covering actions of the pointers from the root to level 3, some of them 0
      covering[0][0] = 0;
      covering[1][0] = action_at(47);
      covering[0][1] = action_at(48);
      covering[1][1] = 0;
      covering[0][2] = action_at(49);
      covering[1][2] = action_at(50);
      covering[0][3] = 0;
      covering[1][3] = action_at(51);
      write_actions(0, 64);

      // actions that only the slot probes use
      ring_write(ADDRESS_XAT + 16'd33, {12'hA51, 12'h3C7, 3'd5, 1'b1, 4'd3});
      ring_write(ADDRESS_XAT + 16'd34, {12'h2B6, 12'h7E4, 3'd2, 1'b0, 4'd8});

      write_protocols(4);
      for (int p = 0; p < 28; p++)
        write_default(p, {8'h0, 8'(action_at(random.between(0, 47))), 4'h0,
                          12'((root_index[p % 2] << s1) | random.below(6))});
      for (int bank = 0; bank < 2; bank++) begin
        // level 1: entries 0, 1 and 3 results, 2 a pointer, 4 a one-entry pointer, 5 a result
        ring_write(ADDRESS_LEVEL1 + 16'(node1[bank] / 2), {bank_result(2, bank, s1), bank_result(1, bank, s1)});
        ring_write(ADDRESS_LEVEL1 + 16'(node1[bank] / 2 + 1),
                   {bank_result(3, bank, s1), node_pointer(node[bank], covering[bank][1], 0)});
        ring_write(ADDRESS_LEVEL1 + 16'(node1[bank] / 2 + 2),
                   {bank_result(4, bank, s1), skip_pointer(single[bank], 0)});
        for (int level = 2; level <= 4; level++) begin
          ring_write(table_address(level - 1, node[bank] / 2),
                     {bank_result(5 + level, bank, 8), bank_result(8 + level, bank, 8)});
          ring_write(table_address(level - 1, node[bank] / 2 + 1),
                     {bank_result(11 + level, bank, 8),
                      level < 4 ? node_pointer(node[bank], covering[bank][level], 0) : bank_result(16, bank, 8)});
        end
        ring_write(table_address(1, single[bank] / 2),
                   single_node(7, action_at(17 + 20 * bank), bank_result(18, bank, 8)));
        ring_write(ADDRESS_ROOT + 16'(root_index[bank]), {16'h0, root_pointer(node1[bank], covering[bank][0])});
      end

      target_keys.delete();
      // level-1 entries 6 and 7, and entries 4 and 5 below level 1, are empty and end the walk with the covering
      // action
      for (int bank = 0; bank < 2; bank++)
        for (int c1 = 0; c1 < 8; c1++)
          for (int c2 = 0; c2 < 6; c2++)
            for (int c3 = 0; c3 < 6; c3++)
              for (int c4 = 0; c4 < 6; c4++)
                target_keys.push_back({12'((root_index[bank] << s1) | c1), c1 == 4 ? 8'(6 + c2 % 2) : 8'(c2), 8'(c3),
                                       8'(c4)});
      for (int i = 0; i < 200; i++) target_keys.push_back({12'(random.between(1, (1 << s1) - 1)), 24'(random.next())});
      open_lanes();
      tag_percent = 80;
      start_traffic(TRAFFIC_TARGET, 100, 100);
      wait_cycles(40);
      probe_slots(root_index, node1, node);

      // words that the lookups read, each with two values
      for (int bank = 0; bank < 2; bank++) begin
        targets.push_back(ADDRESS_LEVEL1 + 16'(node1[bank] / 2));
        pair[0] = {bank_result(2, bank, s1), bank_result(1, bank, s1)};
        pair[1] = {bank_result(20, bank, s1), bank_result(21, bank, s1)};
        values.push_back(pair);
        for (int level = 2; level <= 4; level++) begin
          targets.push_back(table_address(level - 1, node[bank] / 2));
          pair[0] = {bank_result(5 + level, bank, 8), bank_result(8 + level, bank, 8)};
          pair[1] = {bank_result(22 + level, bank, 8), bank_result(28 + level, bank, 8)};
          values.push_back(pair);
        end
        targets.push_back(table_address(1, single[bank] / 2));
        pair[0] = single_node(7, action_at(17 + 20 * bank), bank_result(18, bank, 8));
        pair[1] = single_node(6, action_at(35 + 20 * bank), bank_result(36, bank, 8));
        values.push_back(pair);
      end
      targets.push_back(table_address(3, node[1] / 2 + 1));
      pair[0] = {result_entry(action_at(15), 8), result_entry(action_at(16), 8)};
      pair[1] = {result_entry(action_at(37), 8), result_entry(action_at(38), 8)};
      values.push_back(pair);
      port_index = 5;
      targets.push_back(ADDRESS_PPT + 16'(port_index * 8));
      pair[0] = {8'h00, 8'(action_at(40)), 8'h00, 8'(action_at(41))};
      pair[1] = {8'h00, 8'(action_at(42)), 8'h00, 8'd0};
      values.push_back(pair);
      targets.push_back(ADDRESS_XAT + 16'd1);
      pair[0] = random_action(1);
      pair[1] = random_action(5);
      values.push_back(pair);
      targets.push_back(ADDRESS_XAT + 16'd12);
      pair[0] = random_action(3);
      pair[1] = random_action(8);
      values.push_back(pair);
      // registers
      targets.push_back(ADDRESS_ROOT + 16'(root_index[0]));
      pair[0] = {16'h0, root_pointer(node1[0], covering[0][0])};
      pair[1] = {16'h0, result_entry(action_at(43), 0)};
      values.push_back(pair);
      targets.push_back(ADDRESS_PORT_DEFAULT + 16'(port_index));
      pair[0] = {8'h0, 8'(action_at(44)), 4'h0, 12'((root_index[0] << s1) | 1)};
      pair[1] = {8'h0, 8'(action_at(45)), 4'h0, 12'((root_index[1] << s1) | 3)};
      values.push_back(pair);
      targets.push_back(ADDRESS_MATCHER + 16'd1);
      pair[0] = {15'h0, 1'b1, ethertypes[1]};
      pair[1] = {15'h0, 1'b0, ethertypes[1]};
      values.push_back(pair);
      targets.push_back(ADDRESS_MATCHER + 16'd0);
      pair[0] = {15'h0, 1'b1, ethertypes[0]};
      pair[1] = {15'h0, 1'b1, ethertypes[2]};
      values.push_back(pair);

      for (int round = 0; round < 16; round++)
        foreach (targets[i]) begin
          ring_write(targets[i], values[i][(round + 1) % 2]);
          if (random.chance(30)) wait_ring(random.between(1, 3));
        end
      for (int round = 0; round < 6; round++)
        foreach (targets[i]) begin
          ring_write(targets[i], values[i][round % 2]);
          ring_write(targets[i], values[i][(round + 1) % 2]);
        end
      wait_cycles(60);
    endtask

    // slot 0 is the base word, and slot n the base word with address bit n - 1 inverted
    function int neighbour_word(int table_number, int bank, int slot);
      int address;
      address = neighbour_base[table_number][bank];
      if (slot > 0) address = address ^ (1 << (slot - 1));
      return 256 * bank + address;
    endfunction

    function int neighbour_banks(int table_number);
      return table_number < TABLE_PPT ? 2 : 1;
    endfunction

    // one action index for each slot, version and half: 1 to 36 for the trie's words, 37 to 72 for the PPT's
    function int neighbour_action(int table_number, int slot, int version, int half);
      return 1 + (table_number == TABLE_PPT ? 4 * TARGETS : 0) + 4 * slot + 2 * version + half;
    endfunction

    function logic [31:0] neighbour_value(int table_number, int slot, int version);
      case (table_number)
        0: return {result_entry(neighbour_action(0, slot, version, 1), 12 - root_bits),
                   result_entry(neighbour_action(0, slot, version, 0), 12 - root_bits)};
        TABLE_PPT: return {8'h00, 8'(neighbour_action(TABLE_PPT, slot, version, 1)),
                           8'h00, 8'(neighbour_action(TABLE_PPT, slot, version, 0))};
        TABLE_XAT: return {12'(12'h800 + 2 * slot + version), 12'h0, 3'd0, 1'b0, 4'd1};
        default:
          return single_node(neighbour_chunk, 0, result_entry(neighbour_action(table_number, slot, version, 0), 8));
      endcase
    endfunction

    function logic [31:0] neighbour_flip(int table_number, int bank, int slot);
      neighbour_version[table_number][bank][slot] = 1 - neighbour_version[table_number][bank][slot];
      return neighbour_value(table_number, slot, neighbour_version[table_number][bank][slot]);
    endfunction

    // keeps the nine words off the path words, level 1's bank 0 words out of node 0, which a root pointer cannot
    // name, PPT words on ports 0 to 27, and XAT words off the actions of the other words
    function bit neighbour_base_fits(int table_number, int bank, int base);
      int address;
      for (int slot = 0; slot < TARGETS; slot++) begin
        address = slot == 0 ? base : base ^ (1 << (slot - 1));
        case (table_number)
          0: begin
            if (bank == 0 && address >> (11 - root_bits) == 0) return 0;
            if (bank == 1 && address >= HUB_NODE / 2 - 256 && address < HUB_NODE / 2 - 256 + 10) return 0;
          end
          1, 2: if (bank == 1 && address >= LOWER_NODE / 2 - 256 && address < LOWER_NODE / 2 - 256 + 10) return 0;
          TABLE_PPT: if (address >> 3 >= 28) return 0;
          TABLE_XAT: if (address <= 8 * TARGETS) return 0;
          default: ;
        endcase
      end
      return 1;
    endfunction

    // a level-1 word through its full node, a word of levels 2 to 4 through the hub node and entry 18 of node 3
    // in each level above it, a PPT word under the empty ROOT[0], and an XAT word through a result in the root
    function window_t neighbour_window(int table_number, int bank, int slot, int half);
      int s1;
      int address;
      int entry;
      int hub;
      int index;
      int matcher;
      logic [23:0] oui;
      s1 = 12 - root_bits;
      oui = 24'(random.next());
      address = neighbour_word(table_number, bank, slot);
      hub = neighbour_root[HUB_NODE >> s1] << s1;
      index = TARGETS * bank + slot;
      case (table_number)
        0: begin
          entry = 2 * address + half;
          return probe_key_window({12'((neighbour_root[entry >> s1] << s1) | (entry & ((1 << s1) - 1))), oui},
                                  16'h0800);
        end
        1: return probe_key_window({12'(hub | index), neighbour_chunk, oui[15:0]}, 16'h0800);
        2: return probe_key_window({12'(hub | 2 * TARGETS), 8'(index), neighbour_chunk, oui[7:0]}, 16'h0800);
        3: return probe_key_window({12'(hub | 2 * TARGETS), 8'(2 * TARGETS), 8'(index), neighbour_chunk}, 16'h0800);
        TABLE_PPT: begin
          matcher = 2 * (address & 7) + half;
          return build_window({12'h001, oui}, address >> 3, 1, 16'h9000 + 16'(matcher), random_length(), 0);
        end
        default: return probe_key_window({12'(neighbour_action_root[slot] << s1), oui}, 16'h0800);
      endcase
    endfunction

    task neighbour_setup();
      logic [15:0] path [3][2 * TARGETS + 2];
      int s1;
      int base;
      int node;
      s1 = 12 - root_bits;

      // base words and the one-entry nodes' chunk
      for (int t = 0; t < TABLES; t++)
        for (int bank = 0; bank < neighbour_banks(t); bank++) begin
          do base = random.below(256);
          while (!neighbour_base_fits(t, bank, base));
          neighbour_base[t][bank] = base;
          for (int slot = 0; slot < TARGETS; slot++) neighbour_version[t][bank][slot] = 0;
        end
      neighbour_chunk = 8'(random.next());

      // actions: push S with the action index as the new S-VID
      for (int i = 0; i <= 8 * TARGETS; i++) ring_write(ADDRESS_XAT + 16'(i), {12'(i), 12'h0, 3'd0, 1'b0, 4'd1});

      // path: the hub in level 1 and node 3 of levels 2 and 3, with skip pointers to the words of the level below
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < 2 * TARGETS + 2; i++) path[k][i] = 16'h0;
        for (int bank = 0; bank < 2; bank++)
          for (int slot = 0; slot < TARGETS; slot++)
            path[k][TARGETS * bank + slot] = skip_pointer(2 * neighbour_word(k + 1, bank, slot), 8);
        if (k < 2) path[k][2 * TARGETS] = node_pointer(LOWER_NODE, 0, 0);
        for (int i = 0; i < TARGETS + 1; i++)
          ring_write(table_address(k, (k == 0 ? HUB_NODE : LOWER_NODE) / 2 + i),
                     {path[k][2 * i + 1], path[k][2 * i]});
      end

      // the nine words of every macro
      for (int t = 0; t < TABLES; t++)
        for (int bank = 0; bank < neighbour_banks(t); bank++)
          for (int slot = 0; slot < TARGETS; slot++)
            ring_write(table_address(t, neighbour_word(t, bank, slot)), neighbour_value(t, slot, 0));

      // root pointers to the hub and to every level-1 node that holds one of the words, then the XAT words' results
      neighbour_root.delete();
      neighbour_root[HUB_NODE >> s1] = 1;
      for (int bank = 0; bank < 2; bank++)
        for (int slot = 0; slot < TARGETS; slot++) begin
          node = 2 * neighbour_word(0, bank, slot) >> s1;
          if (!neighbour_root.exists(node)) neighbour_root[node] = neighbour_root.size() + 1;
        end
      foreach (neighbour_root[n]) ring_write(ADDRESS_ROOT + 16'(neighbour_root[n]), {16'h0, root_pointer(n << s1, 0)});
      for (int slot = 0; slot < TARGETS; slot++) begin
        neighbour_action_root[slot] = neighbour_root.size() + 1 + slot;
        ring_write(ADDRESS_ROOT + 16'(neighbour_action_root[slot]),
                   {16'h0, result_entry(neighbour_word(TABLE_XAT, 0, slot), 0)});
      end
      ring_write(ADDRESS_ROOT, 0);

      // every matcher on its own Ethertype, so that the PPT word follows the Ethertype
      for (int m = 0; m < 16; m++) write_matcher(m, {15'h0, 1'b1, 16'h9000 + 16'(m)});

      for (int lane = 0; lane < 2; lane++) begin
        frame_list[lane].delete();
        list_position[lane] = 0;
        for (int t = 0; t < TABLES; t++)
          for (int bank = 0; bank < neighbour_banks(t); bank++)
            for (int slot = 0; slot < TARGETS; slot++)
              for (int half = 0; half < 2; half++) frame_list[lane].push_back(neighbour_window(t, bank, slot, half));
      end
    endtask

    // lane A reads every macro one address bit away from a table write, at the slot edge and beside it
    task run_neighbours();
      window_t base_window;
      window_t other_window;
      int word;
      int other;
      int half;

      // the layout is written with the lanes closed, also when another run came first
      stop_traffic();
      enable_lanes(0);
      ring_idle();
      wait_cycles(crossing_cycles + 4);
      neighbour_setup();
      open_lanes();
      start_traffic(TRAFFIC_LIST, 100, 100);
      wait_cycles(40);

      probe_writes = 0;
      probe_windows = 0;
      probe_passed = 0;
      for (int t = 0; t < TABLES; t++)
        for (int bank = 0; bank < neighbour_banks(t); bank++)
          for (int bit_index = 0; bit_index < 8; bit_index++) begin
            word = neighbour_word(t, bank, 0);
            other = neighbour_word(t, bank, bit_index + 1);
            half = random.below(2);
            base_window = neighbour_window(t, bank, 0, half);
            other_window = neighbour_window(t, bank, bit_index + 1, half);

            // base word written and read beside the slot edge, neighbour read at it
            probe_neighbour(t, word, neighbour_flip(t, bank, 0), base_window, other_window, other, 1);

            // neighbour written, base word read at every edge
            probe_neighbour(t, other, neighbour_flip(t, bank, bit_index + 1), base_window, base_window, word, 0);
          end

      wait_cycles(LATENCY + 4);
      if (probe_writes != 160 || probe_windows != 5 * probe_writes || probe_passed != probe_windows)
        fail($sformatf("neighbour probes: %0d windows around %0d writes, %0d outputs matched, expected 800 around 160",
                       probe_windows, probe_writes, probe_passed));
      $display("neighbour probes: %0d table writes, %0d windows matched", probe_writes, probe_passed);
    endtask

    // rst_n alone: in mid-traffic, after odd and even request counts, in a request's crossing, and on a table write
    task run_core_reset();
      logic [31:0] value;
      setup_tables(16, 256);
      open_lanes();
      start_traffic(TRAFFIC_RULES, 100, 100);
      wait_cycles(200);

      for (int round = 0; round < 6; round++) begin
        // requests before the reset: an odd or an even number
        for (int i = 0; i < 3 + round % 2; i++) write_default(28 + i, random.next() & 32'h00FF_0FFF);
        if (round < 2) ring_idle();
        else if (round < 4) begin
          // inside the crossing of the last request
          ring_write(ADDRESS_PORT_DEFAULT + 16'd31, random.next());
          wait_ring(3);
          #(offset(50));
        end else wait_cycles(random.between(0, 40));
        #(offset(12));
        assert_core_reset();
        wait_cycles(random.between(2, 8));
        #(offset(12));
        release_core_reset();
        for (int p = 28; p < 32; p++) saved_default[p] = 0;
        // a frame in the first ring cycles after the release, then the reset values
        // odd rounds hold word 0 of the first frame back to the third ring_clk edge after the release, which is
        // the first edge that must accept it
        if (round % 2 == 1) wait_ring(2);
        ring_read(ADDRESS_WRITE_COUNT, value);
        ring_read(ADDRESS_CONTROL, value);
        ring_read(ADDRESS_PORT_DEFAULT + 16'd29, value);
        ring_read(ADDRESS_ROOT + 16'(random.below(1 << root_bits)), value);
        ring_read(ADDRESS_MATCHER + 16'd0, value);
        wait_cycles(random.between(1, 60));
        restore_registers();
        open_lanes();
        wait_cycles(100);
      end

      stop_traffic();
      start_traffic(TRAFFIC_RULES, 60, 60);
      for (int t = 0; t < TABLES; t++) cut_table_writes(t, 200 + 14 * t);
      readback_after_cuts();
      restore_registers();
      open_lanes();
      wait_cycles(200);
    endtask

    // a table write cut by rst_n asserted 0.1 ns before each edge of its path, from the slot edge on
    task cut_table_writes(int t, int first_word);
      longint slot;
      longint dips;
      int word;
      for (int k = 0; k <= 13; k++) begin
        word = t == TABLE_PPT || t == TABLE_XAT ? first_word % 256 : first_word;
        word = word + k;
        cut_words.push_back(table_address(t, word));
        if (!model.table_is_known(t, word)) begin
          enable_lanes(0);
          ring_idle();
          wait_cycles(crossing_cycles + 4);
          ring_write(table_address(t, word), random.next());
        end
        open_lanes();
        dips = dips_seen;
        ring_write(table_address(t, word), random.next());
        while (dips_seen == dips) wait_cycles(1);
        slot = dip_cycle + 1;
        while (cycle < slot - 1 + k) wait_cycles(1);
        #(period_ns - settle_ns - 0.1);
        assert_core_reset();
        wait_cycles(3);
        #(offset(12));
        release_core_reset();
        wait_ring(1);
      end
    endtask

    // every word cut, and others, read back
    task readback_after_cuts();
      logic [31:0] value;
      int t;
      int word;
      enable_lanes(0);
      resolve_ambiguous();
      foreach (cut_words[i]) ring_read(cut_words[i], value);
      for (int i = 0; i < 24; i++) begin
        t = random.below(6);
        word = random.below(t < 4 ? 512 : 256);
        if (model.table_is_known(t, word)) ring_read(table_address(t, word), value);
      end
    endtask

    // the XAT write edge, 12 cycles after the slot edge: rst_n asserted more than one cycle before it cancels the write
    task run_reset_cancel();
      setup_tables(0, 64);
      start_traffic(TRAFFIC_RULES, 80, 80);
      cut_table_writes(TABLE_XAT, 160);
      cut_table_writes(TABLE_XAT, 180);
      readback_after_cuts();
      restore_registers();
      open_lanes();
      wait_cycles(100);
    endtask

    // ring_rst_n alone: in mid-traffic, in each word of a frame, after odd and even request counts, in a crossing
    task ring_reset_pulse(int hold);
      #(offset(40));
      assert_ring_reset();
      wait_ring(hold);
      #(0.5);
      ring_rst_n = 1;
    endtask

    task run_ring_reset();
      ring_frame frame;
      ring_frame next;
      logic [31:0] value;
      int command;
      setup_tables(16, 256);
      for (int w = 240; w < 256; w++) ring_write(ADDRESS_XAT + 16'(w), random.next());
      open_lanes();
      start_traffic(TRAFFIC_RULES, 100, 100);
      wait_cycles(100);

      // in mid-traffic with the ring idle
      ring_reset_pulse(3);
      wait_ring(4);
      check_write_count();

      // in each word of a write, a read and a readback frame
      for (int kind = 0; kind < 3; kind++)
        for (int j = 0; j < 4; j++) begin
          command = kind == 0 ? COMMAND_WRITE : kind == 1 ? COMMAND_READ : COMMAND_READBACK;
          frame = make_frame(command, VTU_NODE, kind == 0 ? ADDRESS_PORT_DEFAULT + 16'd31 : ADDRESS_XAT + 16'd250,
                             random.next());
          queue_frame(frame, 4);
          while (frame.returned_count < j + 1) next_ring_tick();
          #(ring_period_ns / 2.0);
          assert_ring_reset();
          wait_ring(2);
          #(0.5);
          ring_rst_n = 1;
          wait_ring(4);
          frames.delete(frame.id);
          resolve_ambiguous();
          ring_read(ADDRESS_PORT_DEFAULT + 16'd31, value);
        end

      // words right after the release are dropped, and framing restarts at the next sof
      for (int i = 0; i < 4; i++) begin
        #(offset(40));
        assert_ring_reset();
        wait_ring(2);
        frame = make_frame(COMMAND_WRITE, VTU_NODE, ADDRESS_PORT_DEFAULT + 16'd30, random.next());
        next = make_frame(COMMAND_WRITE, VTU_NODE, ADDRESS_PORT_DEFAULT + 16'd29, random.next());
        if (i % 2 == 0) queue_frame(frame, 4);
        else begin
          queue_word(1, 1, frame.word[2], 0, 0);
          queue_word(1, 0, frame.word[3], 0, 0);
        end
        queue_frame(next, 4);
        #(0.5);
        ring_rst_n = 1;
        wait_done(next);
        if (next.status != STATUS_ACCEPTED) fail("the first frame after a ring reset release was not accepted");
        frames.delete(frame.id);
        frames.delete(next.id);
        ring_read(ADDRESS_PORT_DEFAULT + 16'd30, value);
        ring_read(ADDRESS_PORT_DEFAULT + 16'd29, value);
      end

      // a reset across the end of one write frame and the start of the next, whose words after the release are
      // neither passed on nor decoded, so that the third frame makes the only write
      for (int variant = 0; variant < 4; variant++) begin
        int taken;
        int hold;
        int held_before;
        logic [31:0] count_before;
        logic [31:0] count_after;
        logic [31:0] kept [2];
        logic [31:0] found [2];
        ring_frame third;
        taken = variant == 1 ? 1 : variant == 2 ? 3 : 2;
        hold = variant == 1 || variant == 3 ? 3 : 2;
        ring_idle();
        ring_read(ADDRESS_PORT_DEFAULT + 16'd30, kept[0]);
        ring_read(ADDRESS_PORT_DEFAULT + 16'd29, kept[1]);
        ring_read(ADDRESS_WRITE_COUNT, count_before);
        frame = make_frame(COMMAND_WRITE, VTU_NODE, ADDRESS_PORT_DEFAULT + 16'd30, random.next() & 32'h00FF_0FFF);
        next = make_frame(COMMAND_WRITE, VTU_NODE, ADDRESS_PORT_DEFAULT + 16'd29, random.next() & 32'h00FF_0FFF);
        third = make_frame(COMMAND_WRITE, VTU_NODE, ADDRESS_PORT_DEFAULT + 16'd28, random.next() & 32'h00FF_0FFF);
        queue_frame(frame, 4);
        queue_frame(next, 4);
        while (frame.returned_count < taken) next_ring_tick();
        #(ring_period_ns / 2.0);
        assert_ring_reset();
        wait_ring(hold);
        #(0.5);
        ring_rst_n = 1;
        held_before = held_words;
        ring_idle();
        wait_ring(2);
        if (held_words - held_before != 6 - taken - hold)
          fail($sformatf("ring reset after %0d words for %0d edges: words held from the second frame %0d, expected %0d",
                         taken, hold, held_words - held_before, 6 - taken - hold));
        queue_frame(third, 4);
        wait_done(third);
        frames.delete(frame.id);
        frames.delete(next.id);
        frames.delete(third.id);
        resolve_ambiguous();
        ring_read(ADDRESS_PORT_DEFAULT + 16'd30, found[0]);
        ring_read(ADDRESS_PORT_DEFAULT + 16'd29, found[1]);
        ring_read(ADDRESS_WRITE_COUNT, count_after);
        if (found[0] != kept[0] || found[1] != kept[1])
          fail($sformatf("ring reset after %0d words for %0d edges: PORT_DEFAULT[30] %08h, [29] %08h, were %08h, %08h",
                         taken, hold, found[0], found[1], kept[0], kept[1]));
        if (count_after != count_before + 32'd1)
          fail($sformatf("ring reset after %0d words for %0d edges: WRITE_COUNT from %0d to %0d, expected one write",
                         taken, hold, count_before, count_after));
      end

      // after an odd and an even number of requests, and inside a request's crossing
      for (int round = 0; round < 8; round++) begin
        for (int i = 0; i < 3 + round % 2; i++)
          if (i == 2 + round % 2) ring_write(ADDRESS_XAT + 16'(240 + random.below(10)), random.next());
          else ring_write(ADDRESS_PORT_DEFAULT + 16'(28 + i), random.next());
        if (round < 4) begin
          ring_idle();
          wait_ring(8);
        end else begin
          wait_ring(round - 4);
          #(offset(50));
        end
        ring_reset_pulse(random.between(1, 3));
        wait_ring(3);
        resolve_ambiguous();
        for (int p = 28; p < 32; p++) ring_read(ADDRESS_PORT_DEFAULT + 16'(p), value);
        wait_cycles(random.between(1, 30));
      end
      check_write_count();
      wait_cycles(100);
    endtask

    // a directed frame and the action index that the ranking gives it
    function void add_ranked(int port, int shape, bit priority_tagged, logic [11:0] vid, logic [23:0] oui,
                             logic [15:0] ethertype, int wanted, string name);
      window_t window;
      result_t result;
      window = build_window({vid, oui}, port, shape, ethertype, random_length(), priority_tagged);
      result = model.lookup(window, model.last_serial());
      if (result.action_index != wanted)
        fail($sformatf("ranking, %s: the model gives index %0d, expected %0d (%s)", name, result.action_index, wanted,
                       describe(result)));
      for (int lane = 0; lane < 2; lane++) frame_list[lane].push_back(window);
    endfunction

    // every write in place, table words included, before the expected index is taken from the model
    task settle_writes();
      ring_idle();
      wait_cycles(crossing_cycles + 4);
      while (table_queue.size() > 0) wait_cycles(1);
      wait_cycles(LATENCY);
    endtask

    // the directed frames on both lanes, in order, three times over
    task send_ranked();
      longint first [2];
      for (int lane = 0; lane < 2; lane++) begin
        list_position[lane] = 0;
        first[lane] = takes[lane];
      end
      start_traffic(TRAFFIC_LIST, 100, 100);
      while (takes[0] - first[0] < 3 * frame_list[0].size() || takes[1] - first[1] < 3 * frame_list[1].size())
        wait_cycles(1);
      stop_traffic();
      for (int lane = 0; lane < 2; lane++) frame_list[lane].delete();
    endtask

    // the merge order for frames keyed by their own VID and by the port default VID
    task run_ranking();
      bit done;
      logic [31:0] value;
      logic [11:0] other_vid;
      int actions [$];
      actions = '{3, 5, 6, 7, 9, 11, 12, 13, 14, 15, 16};
      ring_write(ADDRESS_XAT, {12'h0, 12'h0, 3'd0, 1'b0, 4'd0});
      foreach (actions[i])
        ring_write(ADDRESS_XAT + 16'(actions[i]), {12'(16 * actions[i] + 1), 12'h0, 3'd2, 1'b0, 4'd1});
      write_default(3, {8'h0, 8'd3, 4'h0, 12'd10});
      write_default(5, {8'h0, 8'd11, 4'h0, 12'd200});
      write_default(6, {8'h0, 8'd11, 4'h0, 12'd20});
      write_default(7, {8'h0, 8'd11, 4'h0, 12'd30});
      write_matcher(0, {15'h0, 1'b1, 16'h88CC});
      write_matcher(1, {15'h0, 1'b1, 16'h8863});
      for (int p = 0; p < 28; p++) ring_write(ADDRESS_PPT + 16'(p * 8), 0);
      value = {8'h00, 8'd9, 16'h0000};
      ring_write(ADDRESS_PPT + 16'(3 * 8), value);
      ring_write(ADDRESS_PPT + 16'(6 * 8), value);
      ring_write(ADDRESS_PPT + 16'(7 * 8), value);
      open_lanes();

      // a VID rule held in the root
      insert_rule(make_rule(12'd10, 0, root_bits, 5), done);
      settle_writes();
      add_ranked(3, 0, 0, 12'd0, 24'h551B21, 16'h8863, 9, "untagged 0x8863 frame, VID rule in the root");
      add_ranked(3, 2, 1, 12'd0, 24'h551B21, 16'h8863, 9, "priority-tagged 0x8863 frame, VID rule in the root");
      add_ranked(3, 2, 0, 12'd10, 24'h551B21, 16'h8863, 5, "0x8863 frame tagged with VID 10, VID rule in the root");
      add_ranked(3, 0, 0, 12'd0, 24'h551B21, 16'h0800, 5, "untagged 0x0800 frame, VID rule in the root");
      add_ranked(5, 0, 0, 12'd0, 24'h551B21, 16'h0800, 11, "untagged frame on port 5");
      send_ranked();
      remove_rule(master.find({12'd10, 24'h0}, root_bits));

      // VID 10 with MAC-based rules below it, VID 20 on a path of one-entry nodes, VID 30 with MAC-based rules alone
      insert_rule(make_rule(12'd10, 0, 12, 5), done);
      insert_rule(make_rule(12'd10, 24'h00A000, 20, 6), done);
      insert_rule(make_rule(12'd10, 24'h00A0C9, 36, 7), done);
      insert_rule(make_rule(12'd10, 24'h0C2900, 28, 12), done);
      insert_rule(make_rule(12'd20, 0, 12, 13), done);
      insert_rule(make_rule(12'd20, 24'h001B21, 36, 14), done);
      insert_rule(make_rule(12'd30, 24'h00A0C0, 26, 15), done);
      insert_rule(make_rule(12'd30, 24'h00A0C9, 36, 16), done);
      check_image();
      settle_writes();
      add_ranked(3, 0, 0, 12'd0, 24'h551B21, 16'h8863, 9, "untagged 0x8863 frame, VID rule 10");
      add_ranked(3, 1, 1, 12'd0, 24'h551B21, 16'h8863, 9, "priority S-tagged 0x8863 frame, VID rule 10");
      add_ranked(3, 4, 1, 12'd0, 24'h551B21, 16'h8863, 9, "priority-tagged 0x8863 frame with two tags, VID rule 10");
      add_ranked(3, 2, 0, 12'd10, 24'h551B21, 16'h8863, 5, "0x8863 frame tagged with VID 10");
      add_ranked(3, 3, 0, 12'd10, 24'h551B21, 16'h8863, 5, "0x8863 frame with two tags, outer VID 10");
      add_ranked(3, 0, 0, 12'd0, 24'h551B21, 16'h0800, 5, "untagged 0x0800 frame, VID rule over the port default");
      add_ranked(3, 0, 0, 12'd0, 24'h00A0C9, 16'h8863, 7, "untagged 0x8863 frame, full OUI rule");
      add_ranked(3, 0, 0, 12'd0, 24'h001B21, 16'h8863, 6, "untagged 0x8863 frame, OUI rule carried from level 2");
      add_ranked(3, 0, 0, 12'd0, 24'h00A011, 16'h8863, 6,
                 "untagged 0x8863 frame, OUI rule carried through one-entry nodes");
      add_ranked(3, 0, 0, 12'd0, 24'h0C2911, 16'h8863, 12, "untagged 0x8863 frame, OUI rule in level 3");
      add_ranked(3, 0, 0, 12'd0, 24'h0C2A11, 16'h8863, 9, "untagged 0x8863 frame, VID rule carried past level 2");
      add_ranked(3, 0, 0, 12'd0, 24'h0C2A11, 16'h0800, 5, "untagged 0x0800 frame, VID rule carried past level 2");
      add_ranked(3, 2, 0, 12'd10, 24'h0C2A11, 16'h8863, 5, "tagged 0x8863 frame, VID rule carried past level 2");
      add_ranked(3, 2, 1, 12'd0, 24'h00A0C9, 16'h0800, 7, "priority-tagged 0x0800 frame, full OUI rule");
      add_ranked(6, 0, 0, 12'd0, 24'h001B22, 16'h8863, 9, "untagged 0x8863 frame, VID rule from a one-entry node");
      add_ranked(6, 0, 0, 12'd0, 24'h001B22, 16'h0800, 13, "untagged 0x0800 frame, VID rule from a one-entry node");
      add_ranked(6, 0, 0, 12'd0, 24'h001B21, 16'h8863, 14, "untagged 0x8863 frame, full OUI rule under VID 20");
      add_ranked(6, 2, 0, 12'd20, 24'h551B21, 16'h8863, 13, "0x8863 frame tagged with VID 20");
      add_ranked(7, 0, 0, 12'd0, 24'h00A0C8, 16'h8863, 15,
                 "untagged 0x8863 frame, OUI rule from a level-4 one-entry node");
      add_ranked(7, 0, 0, 12'd0, 24'h00A0C9, 16'h8863, 16, "untagged 0x8863 frame, full OUI rule under VID 30");
      add_ranked(7, 0, 0, 12'd0, 24'h00A4C9, 16'h8863, 9, "untagged 0x8863 frame, no rule under VID 30");
      add_ranked(7, 0, 0, 12'd0, 24'h00A4C9, 16'h0800, 11, "untagged 0x0800 frame, no rule under VID 30");
      add_ranked(5, 0, 0, 12'd0, 24'h551B21, 16'h8863, 11, "untagged 0x8863 frame on port 5, no rule and no protocol");
      add_ranked(5, 2, 0, 12'd10, 24'h551B21, 16'h8863, 5, "0x8863 frame tagged with VID 10 on port 5");
      add_ranked(5, 1, 0, 12'd10, 24'h00A0C9, 16'h0800, 7, "0x0800 frame S-tagged with VID 10 on port 5");
      send_ranked();

      // random traffic while rules are added
      write_actions(0, 64);
      start_traffic(TRAFFIC_RULES, 100, 100);
      for (int i = 0; i < 12; i++) begin
        other_vid = random.chance(50) ? 12'd10 : 12'(random.below(64));
        insert_rule(make_rule(other_vid, 24'(random.next()), random.between(13, 36), action_at(random.between(1, 63))),
                    done);
        wait_cycles(20);
      end
      check_image();
      wait_cycles(200);
      stop_traffic();
      check_matchers();
    endtask

    // every MATCHER register with each Ethertype bit at 1 and at 0, read back and used by frames that hit each
    // matcher or miss it by one bit, on a VID with no rule so that the protocol rank decides
    task check_matchers();
      int ports [2];
      logic [15:0] types [16];
      bit enabled [16];
      logic [31:0] value;
      logic [15:0] ethertype;
      int wanted;
      int shape;
      ports = '{8, 9};

      // push S with the action index as the new S-VID, so that every index gives its own output
      for (int i = 'hC0; i <= 'hE1; i++) ring_write(ADDRESS_XAT + 16'(i), {12'(i), 12'h0, 3'd0, 1'b0, 4'd1});
      for (int j = 0; j < 2; j++) begin
        write_default(ports[j], {8'h0, 8'('hE0 + j), 4'h0, 12'h955});
        for (int w = 0; w < 8; w++)
          ring_write(ADDRESS_PPT + 16'(ports[j] * 8 + w), {8'(random.next()), 8'('hC0 + 16 * j + 2 * w + 1),
                                                            8'(random.next()), 8'('hC0 + 16 * j + 2 * w)});
      end

      // all but bit m, all but bit 15 - m with the odd matchers off, then all ones with matchers 9 to 15 on
      for (int phase = 0; phase < 3; phase++) begin
        for (int m = 0; m < 16; m++) begin
          case (phase)
            0: types[m] = ~(16'h1 << m);
            1: types[m] = ~(16'h1 << (15 - m));
            default: types[m] = 16'hFFFF;
          endcase
          enabled[m] = phase == 0 || (phase == 1 && m % 2 == 0) || (phase == 2 && m >= 9);
          write_matcher(m, {15'(random.next()), enabled[m], types[m]});
        end
        for (int m = 0; m < 16; m++) begin
          ring_read(ADDRESS_MATCHER + 16'(m), value);
          if (value != {15'h0, enabled[m], types[m]})
            fail($sformatf("MATCHER[%0d] reads %08h, expected %08h", m, value, {15'h0, enabled[m], types[m]}));
        end
        settle_writes();

        // each matcher's own Ethertype untagged, under one tag and under two, and one bit away from it
        for (int j = 0; j < 2; j++)
          for (int m = 0; m < 16; m++)
            for (int k = 0; k < 4; k++) begin
              ethertype = k < 3 ? types[m] : types[m] ^ (16'h1 << random.below(16));
              shape = k == 0 ? 0 : k == 1 ? 2 : k == 2 ? 3 : random.below(4);
              wanted = 'hE0 + j;
              for (int n = 15; n >= 0; n--)
                if (enabled[n] && types[n] == ethertype) wanted = 'hC0 + 16 * j + n;
              add_ranked(ports[j], shape, 0, 12'h955, 24'(random.next()), ethertype, wanted,
                         $sformatf("matcher phase %0d, Ethertype %04h on port %0d", phase, ethertype, ports[j]));
            end
        send_ranked();
      end
    endtask

    // lane-B slots under full traffic and under gaps, with table accesses back to back
    task run_stalls();
      logic [31:0] value;
      bit done;
      rule_t rule;
      setup_tables(20, 1024);
      open_lanes();
      for (int phase = 0; phase < 2; phase++) begin
        if (phase == 0) start_traffic(TRAFFIC_RULES, 100, 100);
        else start_traffic(TRAFFIC_RULES, 55, 75);
        for (int i = 0; i < 60; i++) begin
          case (random.below(5))
            0: ring_write(ADDRESS_XAT + 16'(action_at(random.below(64))), random_action(-1));
            1: ring_write(ADDRESS_PPT + 16'(random.below(28) * 8 + random.below(2)), random.next() & 32'h003F_003F);
            2: ring_read(ADDRESS_XAT + 16'(action_at(random.below(64))), value);
            default: begin
              if (master.rules.size() > 12 && random.chance(50)) remove_rule(random.below(master.rules.size()));
              else begin
                rule = random_rule(0);
                insert_rule(rule, done);
              end
            end
          endcase
        end
        check_image();
        check_write_count();
      end
      wait_cycles(100);
    endtask

    // random rules inserted and deleted under random traffic with gaps, with ring noise
    task run_random();
      logic [31:0] value;
      bit done;
      rule_t rule;
      int t;
      int word;
      setup_tables(8, 512);
      open_lanes();
      gap_percent = 10;
      start_traffic(TRAFFIC_RULES, 70, 55);
      for (int i = 0; i < 160; i++) begin
        lane_rate[0] = random.between(30, 100);
        lane_rate[1] = random.between(30, 100);
        case (random.below(10))
          0: ring_write(ADDRESS_XAT + 16'(action_at(random.below(64))), random_action(-1));
          1: write_default(random.below(28), {8'h0, 8'(action_at(random.below(64))), 4'h0, 12'(random.below(512))});
          2: ring_noise();
          3: begin
            t = random.below(6);
            word = random.below(t < 4 ? 512 : 256);
            if (model.table_is_known(t, word)) ring_read(table_address(t, word), value);
          end
          4: check_write_count();
          5: if (master.rules.size() > 0) remove_rule(random.below(master.rules.size()));
          6: write_matcher(random.below(4), {15'h0, random.chance(80), ethertypes[random.below(ethertypes.size())]});
          default: begin
            rule = random_rule(4);
            insert_rule(rule, done);
          end
        endcase
        if (i % 20 == 0) check_image();
        if (random.chance(20)) wait_cycles(random.between(1, 50));
      end
      gap_percent = 0;
      check_image();
      check_write_count();
      wait_cycles(100);
    endtask
  endclass

  run_sequence runner;
  string names [$];

  function automatic void split_names(string text, ref string list [$]);
    int first;
    list.delete();
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        list.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    ring_trace = $test$plusargs("ring_trace");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames_per_lane));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
    random = new(longint'(seed));
    rule_source = new(6, longint'(seed) + 7);
    model = new(6);
    r2_keys();
    foreach (saved_default[i]) saved_default[i] = 0;
    foreach (saved_matcher[i]) saved_matcher[i] = 0;
    master = null;
    crossing_cycles = int'(ring_to_cycles(4.0)) + 3;
    $display("run %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns from %0.2f ns", test, seed, period_ns, ring_period_ns,
             ring_phase_ns);
    runner = new;
    runner.start();

    // +test=a,b runs a and then b in one simulation, because the bench holds twelve runs at most
    split_names(test, names);
    foreach (names[i])
      case (names[i])
        "workload": runner.run_workload();
        "edits": runner.run_edits();
        "trie": runner.run_trie();
        "readback": runner.run_readback();
        "collisions": runner.run_collisions();
        "neighbours": runner.run_neighbours();
        "core_reset": runner.run_core_reset();
        "ring_reset": runner.run_ring_reset();
        "stalls": runner.run_stalls();
        "random": runner.run_random();
        "reset_cancel": runner.run_reset_cancel();
        "ranking": runner.run_ranking();
        default: fail($sformatf("no run named %s", names[i]));
      endcase
    runner.finish_run();
    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    real limit_us;
    limit_us = 2500.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR at %0.3f ns: watchdog, the run did not end", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
