module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset
);

    reg [1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[0], rst_n};
    end

    // scan controls the reset straight from the port
    assign reset = test_mode ? ~rst_n : ~stage[1];

endmodule
