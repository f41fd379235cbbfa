// Outputs left undriven here become free inputs in every cycle in the proof
// script. A free output covers every value that the real unit could give.

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

// the proof has one clock, so the gate passes it through
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule

// any sequence of the pin reset stays possible, without the synchronizer's delay
module tce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);
  assign rst = !rst_n;
endmodule

module tce_fire_queue
  import tce_bank_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        push_valid,
  input  fire_word_t  push_word,
  input  logic        fire_credit,
  output logic        fire_valid,
  output logic [21:0] fire_data,
  output logic [4:0]  count,
  output logic        credits_outstanding
);
endmodule

module tce_ring_node #(
  parameter bit          HAS_ID   = 1'b0,
  parameter logic [31:0] ID_VALUE = 32'h0
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        core_access_valid,
  output logic        core_write,
  output logic [7:0]  core_address,
  output logic [31:0] core_write_data,
  input  logic [31:0] core_read_data,
  input  logic        core_address_ok,
  input  logic        core_ready,
  output logic        core_pending
);
endmodule

module tce_bank_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        init_done,
  input  logic        allocation_stopped,
  input  logic [10:0] free_count,
  input  logic        sec_event,
  input  logic        ded_event,
  input  logic        pop_parity_event,
  input  logic        walk_parity_event,
  input  logic        free_parity_event,
  input  logic        append_error_event,
  input  logic        fire_event,
  input  logic [7:0]  address,
  input  logic        write,
  output logic [31:0] read_data,
  output logic        address_ok
);
endmodule
