module capture #(
    // bits a capture RAM word: 64 (four 256x64 RAMs) or 128 (two 256x128 RAMs, a pair
    // held until its word is complete)
    parameter WORD = 64
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,
    input  wire        test_mode,

    input  wire        cap_valid,
    input  wire        cap_first,
    input  wire [3:0]  cap_id,
    input  wire [15:0] cap_basis_i,
    input  wire [15:0] cap_basis_q,
    input  wire [15:0] cap_target_i,
    input  wire [15:0] cap_target_q,
    output reg         cap_req,
    output reg         cap_job,
    output reg  [3:0]  cap_req_id,

    input  wire        capture_start,
    input  wire        capture_job,
    input  wire [3:0]  capture_id,
    input  wire        capture_abort,
    output reg         capture_done,
    output wire        capture_active,
    output wire        buffer_free,
    output reg         restart_pulse,
    output reg         dropped_pulse,

    input  wire        replay_read,
    input  wire        replay_first,
    input  wire        replay_abort,
    output wire [63:0] replay_pair
);

    wire        data_clk;
    reg         valid_in;
    reg         first_in;
    reg  [3:0]  id_in;
    reg  [63:0] pair_in;

    reg         request_seen;
    reg         accepting;
    reg  [9:0]  count;
    reg         full;
    reg         replay_running;
    reg  [9:0]  replay_next;
    reg  [7:0]  replay_address;
    reg  [3:0]  replay_strobe;
    reg  [1:0]  replay_select;

    wire        window;
    wire        match;
    wire        store;
    wire        last_pair;
    wire [9:0]  write_index;
    wire [9:0]  read_index;
    wire [255:0] ram_read_data;
    wire [63:0] held_pair;

    // port registers
    always @(posedge clk) begin
        valid_in <= cap_valid;
        first_in <= cap_first;
    end

    clock_gate u_data_gate (
        .clk(clk),
        .enable(cap_req),
        .reset(reset),
        .test_enable(test_enable),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk) begin
        id_in <= cap_id;
        pair_in <= {cap_basis_i, cap_basis_q, cap_target_i, cap_target_q};
    end

    // a pair is taken only if cap_req was high on the pin with it and still is,
    // so a pair in the cycle of capture_start, or after the 1024th, is dropped
    assign window = cap_req & request_seen;
    assign match = first_in & (id_in == cap_req_id);
    assign store = valid_in & window & (match | (~first_in & accepting));
    assign write_index = match ? 10'd0 : count;
    assign last_pair = store & (write_index == 10'd1023);

    // request and pair count
    always @(posedge clk) begin
        if (reset) begin
            cap_req <= 1'b0;
            cap_job <= 1'b0;
            cap_req_id <= 4'd0;
            request_seen <= 1'b0;
            accepting <= 1'b0;
            count <= 10'd0;
            full <= 1'b0;
            capture_done <= 1'b0;
            restart_pulse <= 1'b0;
            dropped_pulse <= 1'b0;
        end else begin
            request_seen <= cap_req;
            capture_done <= last_pair;
            restart_pulse <= valid_in & window & match & (count != 10'd0);
            dropped_pulse <= valid_in & ~store;

            if (capture_start) begin
                cap_req <= 1'b1;
                cap_job <= capture_job;
                cap_req_id <= capture_id;
                accepting <= 1'b0;
                count <= 10'd0;
            end else if (capture_abort) begin
                cap_req <= 1'b0;
                accepting <= 1'b0;
            end else if (last_pair) begin
                cap_req <= 1'b0;
                accepting <= 1'b0;
            end else if (valid_in & window & first_in) begin
                accepting <= match;
            end

            if (store) begin
                count <= write_index + 10'd1;
            end

            if (capture_abort) begin
                full <= 1'b0;
            end else if (last_pair) begin
                full <= 1'b1;
            end else if (replay_read & replay_first) begin
                full <= 1'b0;
            end
        end
    end

    assign capture_active = cap_req;
    assign buffer_free = ~cap_req & ~full & ~replay_running;

    // replay read
    assign read_index = replay_first ? 10'd0 : replay_next;

    always @(posedge clk) begin
        if (reset) begin
            replay_running <= 1'b0;
            replay_strobe <= 4'd0;
            replay_next <= 10'd0;
        end else begin
            if (replay_abort) begin
                replay_running <= 1'b0;
            end else if (replay_read) begin
                replay_running <= (read_index != 10'd1023);
            end

            replay_strobe <= 4'd0;
            if (replay_read & ~replay_abort) begin
                replay_strobe[read_index[9:8]] <= 1'b1;
                replay_next <= read_index + 10'd1;
            end
        end
    end

    // the select moves two cycles before the data it selects, which is harmless
    // because the basis generator settles long before its terms are used
    always @(posedge clk) begin
        if (replay_read) begin
            replay_address <= read_index[7:0];
            replay_select <= read_index[9:8];
        end
    end

    // capture RAMs of 64-bit words, one pair a word
    genvar n;
    generate
        for (n = 0; n < (WORD == 64 ? 4 : 0); n = n + 1) begin : ram
            wire ram_write;

            assign ram_write = store & (write_index[9:8] == n);

            capture_ram u_ram (
                .clk(clk),
                .test_enable(test_enable),
                .test_mode(test_mode),
                .enable(ram_write | replay_strobe[n]),
                .write(ram_write),
                .address(ram_write ? write_index[7:0] : replay_address),
                .write_data(pair_in),
                .read_data(ram_read_data[64*n+63:64*n])
            );
        end

        // capture RAMs of 128-bit words: an even pair waits in the hold register and is
        // written with its odd partner, which completes the word
        if (WORD == 128) begin : hold
            wire       hold_clk;
            reg [63:0] pair;

            clock_gate u_hold_gate (
                .clk(clk),
                .enable(store & ~write_index[0]),
                .reset(1'b0),
                .test_enable(test_enable),
                .gated_clk(hold_clk)
            );

            always @(posedge hold_clk) begin
                pair <= pair_in;
            end

            assign held_pair = pair;
        end

        // RAM n holds the quarters 2n and 2n + 1 of the buffer and serves both read slots;
        // its wrapper returns the half that the read addressed
        for (n = 0; n < (WORD == 128 ? 2 : 0); n = n + 1) begin : ram_wide
            wire        ram_write;
            wire [63:0] half_data;

            assign ram_write = store & write_index[0] & (write_index[9] == n);

            capture_ram_wide u_ram (
                .clk(clk),
                .test_enable(test_enable),
                .test_mode(test_mode),
                .enable(ram_write | replay_strobe[2*n] | replay_strobe[2*n+1]),
                .write(ram_write),
                .address(ram_write ? write_index[8:1] : {replay_select[0], replay_address[7:1]}),
                .half(replay_address[0]),
                .write_data({pair_in, held_pair}),
                .read_data(half_data)
            );

            assign ram_read_data[128*n+63:128*n] = half_data;
            assign ram_read_data[128*n+127:128*n+64] = half_data;
        end
    endgenerate

    assign replay_pair = ram_read_data[64*replay_select +: 64];

endmodule
