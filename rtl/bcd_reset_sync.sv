module bcd_reset_sync #(
  parameter bit EDGE_COPY = 1'b0
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n,
  output logic edge_rst_n,
  output logic edge_open
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test mode hands the pin straight to the registers
  assign sync_rst_n = scan_mode ? async_rst_n : stage2;

  // a copy that is asserted only at a clock edge, for registers that must not
  // clear between edges. A flop without a reset follows the last stage one
  // edge later, so the copy falls at the first edge after the pin and, ORed
  // with the last stage, rises at the same edge as it. The flop alone says
  // when the registers' values may be used
  if (EDGE_COPY) begin : g_edge
    logic edge_stage;

    always_ff @(posedge clk)
      edge_stage <= stage2;

    assign edge_rst_n = scan_mode ? async_rst_n : (edge_stage | stage2);
    assign edge_open = scan_mode ? async_rst_n : edge_stage;
  end else begin : g_no_edge
    assign edge_rst_n = 1'b1;
    assign edge_open = 1'b1;
  end

endmodule
