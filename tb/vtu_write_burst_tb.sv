`timescale 1ns/1fs

module vtu_write_burst_tb;

  localparam logic [3:0]  COMMAND_WRITE = 4'd1;
  localparam logic [3:0]  COMMAND_READ = 4'd2;
  localparam logic [3:0]  COMMAND_READBACK = 4'd3;
  localparam logic [7:0]  NODE = 8'h56;
  localparam logic [1:0]  ACCEPTED = 2'd1;
  localparam logic [1:0]  BUSY = 2'd2;
  localparam logic [15:0] WRITE_COUNT = 16'h0001;
  localparam logic [15:0] XAT = 16'h1A00;
  localparam int          XAT_WORDS = 256;
  localparam int          READBACK_LIMIT = 16;
  localparam int          SHOWN_LIMIT = 100;

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_READBACK = 2;

  // run settings
  real   clk_ns = 13.3347;
  real   ring_ns = 49.9975;
  real   ring_phase_ns = 3.1;
  int    frames = 6000;
  string wrong = "";
  bit    settled = 1'b0;
  bit    watching = 1'b0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sof = 1'b0;
  logic [15:0] ring_in_data = 16'h0;

  wire         in_a_ready;
  wire         in_b_ready;
  wire         out_a_valid;
  wire         out_b_valid;
  wire [319:0] out_a_data;
  wire [319:0] out_b_data;
  wire [4:0]   out_a_port;
  wire [4:0]   out_b_port;
  wire [13:0]  out_a_len;
  wire [13:0]  out_b_len;
  wire [4:0]   out_a_len_delta;
  wire [4:0]   out_b_len_delta;
  wire         ring_out_valid;
  wire         ring_out_sof;
  wire [15:0]  ring_out_data;
  wire [16:0]  scan_out;

  vtu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_a_valid(1'b0),
    .in_a_ready(in_a_ready),
    .in_a_data(256'h0),
    .in_a_port(5'd0),
    .in_a_len(14'd64),
    .out_a_valid(out_a_valid),
    .out_a_data(out_a_data),
    .out_a_port(out_a_port),
    .out_a_len(out_a_len),
    .out_a_len_delta(out_a_len_delta),
    .in_b_valid(1'b0),
    .in_b_ready(in_b_ready),
    .in_b_data(256'h0),
    .in_b_port(5'd1),
    .in_b_len(14'd64),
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(17'h0),
    .scan_out(scan_out)
  );

  // clocks
  //
  // the precision is 1 fs because the offsets under test are a few ps per
  // period, and a half period rounded to 1 ps would move them by as much
  initial begin
    wait (settled);
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (settled);
    #(ring_phase_ns);
    forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
  end

  longint  ring_edges = 0;
  realtime ring_edge_time = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_edge_time = $realtime;
  end

  // checks and their tally
  string names [$];
  int    evaluated [$];
  int    missed [$];
  int    misses = 0;
  int    shown = 0;

  function automatic int check_index(input string name);
    foreach (names[i]) begin
      if (names[i] == name) return i;
    end
    names.push_back(name);
    evaluated.push_back(0);
    missed.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic bit known(input string name);
    foreach (names[i]) begin
      if (names[i] == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit flip(input string name);
    return wrong == name;
  endfunction

  // a ternary pads its string literals to one width, so text goes through here
  function automatic string pick(input bit condition, input string yes, input string no);
    if (condition) return yes;
    return no;
  endfunction

  // results
  int          reads = 0;
  logic [31:0] count_seen = 'x;
  int          lost = -1;
  int          words_wrong = 0;
  int          words_checked = 0;
  realtime     burst_start = 0;
  realtime     burst_end = 0;

  task automatic finish_run();
    foreach (names[i]) begin
      $display("check %s: %0d evaluated, %0d missed", names[i], evaluated[i], missed[i]);
      if (evaluated[i] == 0) begin
        misses++;
        $display("MISS %s never evaluated", names[i]);
      end
    end
    if (shown > SHOWN_LIMIT) $display("%0d more misses not shown", shown - SHOWN_LIMIT);
    $display("write burst: %0d write frames sent from %0.3f to %0.3f ns, clk %0.4f ns, ring_clk %0.4f ns, ring phase %0.3f ns",
             frames, burst_start, burst_end, clk_ns, ring_ns, ring_phase_ns);
    if (lost >= 0)
      $display("summary: WRITE_COUNT 0x%04h for %0d write frames, %0d writes lost, %0d of %0d XAT words wrong, %0d reads, %0d misses",
               count_seen[15:0], frames, lost, words_wrong, words_checked, reads, misses);
    else
      $display("summary: WRITE_COUNT not read, %0d of %0d XAT words wrong, %0d reads, %0d misses",
               words_wrong, words_checked, reads, misses);
    if (misses == 0) $display("WRITE BURST PASS");
    else $display("WRITE BURST FAIL %0d misses", misses);
    $finish;
  endtask

  task automatic check(input string name, input bit ok, input string text);
    int index;
    index = check_index(name);
    evaluated[index]++;
    if (!ok) begin
      missed[index]++;
      misses++;
      shown++;
      if (shown <= SHOWN_LIMIT)
        $display("MISS %s %s%s", name, text, pick(flip(name), ", against a deliberately wrong expectation", ""));
      if (wrong != "") finish_run();
    end
  endtask

  // frames
  //
  // every frame has a serial in the order sent. the write frames of the burst
  // come first, so write frame n is serial n
  int          serials = 0;
  int          returned_frames = 0;
  int          frame_kind [];
  logic [63:0] frame_returned [];
  realtime     frame_taken [];

  function automatic logic [31:0] frame_data(input int n);
    return {~16'(n), 16'(n)};
  endfunction

  function automatic string frame_name(input int serial);
    if (frame_kind[serial] == KIND_WRITE) return $sformatf("frame %0d", serial);
    if (frame_kind[serial] == KIND_READ) return $sformatf("frame %0d (read)", serial);
    return $sformatf("frame %0d (readback)", serial);
  endfunction

  // words in flight, in the order driven, each with the ring edge count at
  // the drive so that the monitor can hold it to one ring_clk of delay
  logic [15:0] flight_data [$];
  longint      flight_edge [$];
  int          flight_serial [$];
  int          flight_position [$];

  task automatic drive(input logic valid, input logic sof, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_sof = sof;
    ring_in_data = data;
  endtask

  task automatic send_frame(input int kind, input logic [15:0] address, input logic [31:0] data, output int serial);
    logic [3:0]  command;
    logic [63:0] words;
    command = COMMAND_READBACK;
    if (kind == KIND_WRITE) command = COMMAND_WRITE;
    if (kind == KIND_READ) command = COMMAND_READ;
    words = {command, 4'h0, NODE, address, data};
    serial = serials;
    serials++;
    frame_kind[serial] = kind;
    for (int position = 0; position < 4; position++) begin
      drive(1'b1, position == 0, words[63 - 16 * position -: 16]);
      flight_data.push_back(ring_in_data);
      flight_edge.push_back(ring_edges);
      flight_serial.push_back(serial);
      flight_position.push_back(position);
    end
  endtask

  task automatic idle_ring(input int cycles);
    repeat (cycles) drive(1'b0, 1'b0, 16'h0);
  endtask

  // ring monitor
  //
  // ring_out changes only at rising edges, so it is sampled at the falling
  // edge, where the word taken at the edge before is due
  task automatic monitor_word();
    int          serial;
    int          position;
    int          kind;
    logic [15:0] sent;
    logic [15:0] expected;
    logic [1:0]  status;
    logic [63:0] words;

    if (flight_edge.size() == 0 || flight_edge[0] + 1 != ring_edges) begin
      if (ring_out_valid !== 1'b0)
        check("forward", 1'b0, $sformatf("at %0.3f ns: ring_out_valid %b with no word due", $realtime, ring_out_valid));
      return;
    end

    serial = flight_serial.pop_front();
    position = flight_position.pop_front();
    sent = flight_data.pop_front();
    void'(flight_edge.pop_front());
    kind = frame_kind[serial];

    if (position == 0) begin
      frame_taken[serial] = ring_edge_time;
      status = kind == KIND_WRITE && flip("status") || kind != KIND_WRITE && flip("read") ? BUSY : ACCEPTED;
      expected = {sent[15:12], status, sent[9:0]};
      check("forward", ring_out_valid === 1'b1 && ring_out_sof === 1'b1 && ring_out_data[15:12] === sent[15:12] &&
                       ring_out_data[9:0] === sent[9:0],
            $sformatf("%s taken at %0.3f ns: word 0 returned valid %b sof %b data 0x%04h, sent 0x%04h",
                      frame_name(serial), ring_edge_time, ring_out_valid, ring_out_sof, ring_out_data, sent));
      check(pick(kind == KIND_WRITE, "status", "read"), ring_out_data[11:10] === status,
            $sformatf("%s taken at %0.3f ns: word 0 returned 0x%04h with status %0d, expected 0x%04h",
                      frame_name(serial), ring_edge_time, ring_out_data, ring_out_data[11:10], expected));
    end else if (kind == KIND_READBACK) begin
      check("forward", ring_out_valid === 1'b1 && ring_out_sof === 1'b0,
            $sformatf("%s word %0d at %0.3f ns: returned valid %b sof %b", frame_name(serial), position, ring_edge_time,
                      ring_out_valid, ring_out_sof));
    end else begin
      expected = sent ^ (position == 1 && flip("forward") ? 16'h1 : 16'h0);
      check("forward", ring_out_valid === 1'b1 && ring_out_sof === 1'b0 && ring_out_data === expected,
            $sformatf("%s word %0d at %0.3f ns: returned valid %b sof %b data 0x%04h, expected 0x%04h", frame_name(serial),
                      position, ring_edge_time, ring_out_valid, ring_out_sof, ring_out_data, expected));
    end

    words = frame_returned[serial];
    words[63 - 16 * position -: 16] = ring_out_data;
    frame_returned[serial] = words;
    if (position == 3) returned_frames = serial + 1;
  endtask

  always @(negedge ring_clk) begin
    if (watching) monitor_word();
  end

  // register read
  //
  // readback frames follow the read until one shows the read's number with
  // pending clear. each waits for the one before to come back, which leaves
  // one idle ring_clk cycle between them
  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output bit answered);
    int          read_serial;
    int          serial;
    logic [7:0]  number;
    logic [15:0] header;
    logic [63:0] words;
    reads++;
    number = 8'(reads);
    answered = 1'b0;
    value = 'x;
    send_frame(KIND_READ, address, 32'h0, read_serial);
    for (int attempt = 0; attempt < READBACK_LIMIT && !answered; attempt++) begin
      send_frame(KIND_READBACK, 16'h0, 32'h0, serial);
      idle_ring(1);
      wait (returned_frames > serial);
      words = frame_returned[serial];
      header = words[47:32];
      if (header[14:8] !== 7'h0) begin
        check("read", 1'b0, $sformatf("%s taken at %0.3f ns: word 1 0x%04h has bits 14:8 set", frame_name(serial),
                                      frame_taken[serial], header));
      end
      if (header[15] === 1'b0 && header[7:0] === number) begin
        answered = 1'b1;
        value = words[31:0];
      end
    end
    check("read", answered, $sformatf("%s of 0x%04h taken at %0.3f ns: number %0d not returned with pending clear in %0d readback frames, last word 1 0x%04h",
                                      frame_name(read_serial), address, frame_taken[read_serial], number, READBACK_LIMIT,
                                      header));
  endtask

  // runaway guard
  initial begin
    wait (settled);
    #((64.0 + 4.0 * frames + 300.0 * (6 * READBACK_LIMIT + 8)) * ring_ns);
    misses++;
    $display("MISS watchdog at %0.3f ns: the run did not end, %0d frames sent, %0d returned", $realtime, serials,
             returned_frames);
    finish_run();
  end

  initial begin
    int          serial;
    int          last_writer [XAT_WORDS];
    logic [31:0] value;
    logic [31:0] expected;
    logic [15:0] count_expected;
    bit          answered;
    string       holder;

    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("ring_ns=%f", ring_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("wrong=%s", wrong));
    names = {"status", "forward", "read", "write_count", "readback"};
    evaluated = {0, 0, 0, 0, 0};
    missed = {0, 0, 0, 0, 0};
    $display("write burst: %0d write frames, clk %0.4f ns, ring_clk %0.4f ns, ring phase %0.3f ns%s", frames, clk_ns,
             ring_ns, ring_phase_ns, pick(wrong != "", {", wrong expectation of ", wrong}, ""));
    if (wrong != "" && !known(wrong)) begin
      $display("MISS wrong: %s names no check of this bench", wrong);
      misses++;
      finish_run();
    end
    frame_kind = new[frames + 2 * (XAT_WORDS + 1) * (READBACK_LIMIT + 1)];
    frame_returned = new[frame_kind.size()];
    frame_taken = new[frame_kind.size()];
    foreach (last_writer[w]) last_writer[w] = -1;
    settled = 1'b1;

    // resets
    #(3.3 * ring_ns);
    rst_n = 1'b1;
    #(1.7 * ring_ns);
    ring_rst_n = 1'b1;
    repeat (12) @(negedge ring_clk);
    watching = 1'b1;

    // back-to-back write frames
    burst_start = $realtime;
    for (int n = 0; n < frames; n++) begin
      send_frame(KIND_WRITE, XAT + 16'(n % XAT_WORDS), frame_data(n), serial);
      last_writer[n % XAT_WORDS] = n;
    end
    idle_ring(1);
    burst_end = $realtime;
    idle_ring(32);

    // write count
    read_register(WRITE_COUNT, value, answered);
    if (answered) begin
      count_seen = value;
      count_expected = 16'(frames) + (flip("write_count") ? 16'h1 : 16'h0);
      lost = int'(16'(16'(frames) - value[15:0]));
      check("write_count", value === {16'h0, count_expected},
            $sformatf("after frame %0d: WRITE_COUNT 0x%08h, expected 0x%04h, short by %0d", frames - 1, value,
                      count_expected, 16'(count_expected - value[15:0])));
    end

    // every xat word
    for (int w = 0; w < XAT_WORDS; w++) begin
      if (last_writer[w] < 0) continue;
      read_register(XAT + 16'(w), value, answered);
      if (!answered) continue;
      words_checked++;
      expected = frame_data(last_writer[w]) ^ (flip("readback") ? 32'h1 : 32'h0);
      if (value[31:16] === ~value[15:0]) holder = $sformatf("the data of frame %0d", value[15:0]);
      else holder = "no frame's data";
      if (value !== expected) words_wrong++;
      check("readback", value === expected,
            $sformatf("frame %0d taken at %0.3f ns: XAT word 0x%02h reads 0x%08h, expected 0x%08h, it holds %s",
                      last_writer[w], frame_taken[last_writer[w]], 8'(w), value, expected, holder));
    end

    idle_ring(4);
    finish_run();
  end

endmodule
