module solver_coef_port (
    input  wire        clk,
    input  wire        status_clk,
    input  wire        reset,
    input  wire        start,
    input  wire        job,
    input  wire [15:0] value_i,
    input  wire [15:0] value_q,
    input  wire        coef_ready,
    input  wire        abandon,
    output reg  [4:0]  read_index,
    output reg         finished,
    output reg         waiting,
    output reg  [1:0]  abandon_recorded,
    output reg         coef_valid,
    output reg         coef_job,
    output reg         coef_last,
    output reg  [4:0]  coef_index,
    output reg  [15:0] coef_i,
    output reg  [15:0] coef_q
);

    reg sending;

    // coef_ready comes straight from the pin. It steers the enables of the registers of this
    // port, which stand beside the east pins, and nothing beyond them: what the rest of the core
    // learns of a transfer it learns from the registers below, one cycle later.
    wire take = ~coef_valid | coef_ready;

    // The last transfer of a set, registered in its cycle on the solver's clock, which runs until
    // the sequencer has taken it (solver_sequencer.v): it stays set while that clock is stopped.
    always @(posedge clk) begin
        if (reset) begin
            finished <= 1'b0;
        end else begin
            finished <= coef_valid & coef_ready & coef_last;
        end
    end

    // A wait cycle, and an abandon that no last transfer completes, registered in their cycle on
    // the free-running core clock, since the solver's clock may stop in the cycle after an abandon.
    always @(posedge status_clk) begin
        if (reset) begin
            waiting <= 1'b0;
            abandon_recorded <= 2'b00;
        end else begin
            waiting <= coef_valid & ~coef_ready;
            abandon_recorded[0] <= abandon & ~(coef_ready & coef_last) & ~coef_job;
            abandon_recorded[1] <= abandon & ~(coef_ready & coef_last) & coef_job;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            sending <= 1'b0;
            read_index <= 5'd0;
            coef_valid <= 1'b0;
            coef_job <= 1'b0;
            coef_last <= 1'b0;
            coef_index <= 5'd0;
        end else begin
            if (start) begin
                sending <= 1'b1;
                read_index <= 5'd0;
            end else if (take) begin
                if (sending) begin
                    coef_valid <= 1'b1;
                    coef_job <= job;
                    coef_last <= (read_index == 5'd19);
                    coef_index <= read_index;
                    read_index <= read_index + 5'd1;
                    if (read_index == 5'd19) begin
                        sending <= 1'b0;
                    end
                end else begin
                    coef_valid <= 1'b0;
                end
            end
        end

        if (abandon) begin
            sending <= 1'b0;
            coef_valid <= 1'b0;
        end
    end

    // offered value
    always @(posedge clk) begin
        if (take & sending & ~start) begin
            coef_i <= value_i;
            coef_q <= value_q;
        end
    end

endmodule
