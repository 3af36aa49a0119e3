`timescale 1ns/1ps

package memory_fault_table;

  typedef struct {
    string macro;
    bit coupling;
    int victim;
    int aggressor;
    int bit_index;
    bit stuck_value;
  } fault_t;

  localparam int FAULTS = 6;

  // Codes as in bield_tb.fault_code. A coupling fault sets the victim bit when the
  // aggressor bit rises. The aggressor lies above the victim, so the falling March
  // element that writes 1 finds it.
  function automatic fault_t fault(input int code);
    case (code)
      1: return '{"hit_store.bank5.", 1'b0, 'h2D3, 0, 41, 1'b1};
      2: return '{"hit_store.bank5.", 1'b1, 'h10B, 'h31A, 17, 1'b0};
      3: return '{"win_table.", 1'b0, 'hB4, 0, 9, 1'b0};
      4: return '{"win_table.", 1'b1, 'h3E, 'hC1, 26, 1'b0};
      5: return '{"ro_fifo.", 1'b0, 'h1F7, 0, 3, 1'b1};
      default: return '{"ro_fifo.", 1'b1, 'hA2, 'h150, 30, 1'b0};
    endcase
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [FAULTS:1] claimed(input string path);
    claimed = '0;
    for (int code = 1; code <= FAULTS; code++)
      claimed[code] = contains(path, fault(code).macro);
  endfunction

  // A stuck bit is rewritten whenever it differs, a coupled victim only after a rising aggressor.
  function automatic bit acts(input fault_t selected, input logic victim_bit, input logic aggressor_bit,
                              input logic aggressor_before);
    if (selected.coupling)
      return aggressor_bit === 1'b1 && aggressor_before === 1'b0 && victim_bit !== 1'b1;
    return victim_bit !== selected.stuck_value;
  endfunction

endpackage

// Faults act on the falling clock edge, after the model's writes and before its next read.
module single_port_fault (input wire clk);
  import memory_fault_table::*;

  bit [FAULTS:1] owned;
  int code;
  fault_t selected;
  logic victim_bit;
  logic aggressor_bit;
  logic aggressor_before = 1'b1;

  initial begin
    owned = claimed($sformatf("%m"));
    for (int index = 1; index <= FAULTS; index++)
      if (owned[index])
        bield_tb.fault_owners[index]++;
  end

  always @(negedge clk) begin
    code = bield_tb.fault_code;
    if (code >= 1 && code <= FAULTS && owned[code]) begin
      selected = fault(code);
      victim_bit = i_SRAM_1P_behavioral_bm_bist.memory[selected.victim][selected.bit_index];
      aggressor_bit = i_SRAM_1P_behavioral_bm_bist.memory[selected.aggressor][selected.bit_index];
      if (acts(selected, victim_bit, aggressor_bit, aggressor_before)) begin
        i_SRAM_1P_behavioral_bm_bist.memory[selected.victim][selected.bit_index] = selected.coupling || selected.stuck_value;
        bield_tb.fault_events++;
      end
      aggressor_before = aggressor_bit;
    end else begin
      aggressor_before = 1'b1;
    end
  end
endmodule

module dual_port_fault (input wire clk);
  import memory_fault_table::*;

  bit [FAULTS:1] owned;
  int code;
  fault_t selected;
  logic victim_bit;
  logic aggressor_bit;
  logic aggressor_before = 1'b1;

  initial begin
    owned = claimed($sformatf("%m"));
    for (int index = 1; index <= FAULTS; index++)
      if (owned[index])
        bield_tb.fault_owners[index]++;
  end

  always @(negedge clk) begin
    code = bield_tb.fault_code;
    if (code >= 1 && code <= FAULTS && owned[code]) begin
      selected = fault(code);
      victim_bit = i_SRAM_2P_behavioral_bm_bist.mem_arr[selected.victim][selected.bit_index];
      aggressor_bit = i_SRAM_2P_behavioral_bm_bist.mem_arr[selected.aggressor][selected.bit_index];
      if (acts(selected, victim_bit, aggressor_bit, aggressor_before)) begin
        i_SRAM_2P_behavioral_bm_bist.mem_arr[selected.victim][selected.bit_index] = selected.coupling || selected.stuck_value;
        bield_tb.fault_events++;
      end
      aggressor_before = aggressor_bit;
    end else begin
      aggressor_before = 1'b1;
    end
  end
endmodule

// The kit model lies at the same place below the macro in the RTL and in the flat
// netlist, so the fault modules are bound by macro type and tell the instances apart
// by their path, which %m prints with dots in both. The timed-netlist writer gives the
// macros plain names, which scripts/mbist_faults.sh maps back before a netlist build.
bind RM_IHPSG13_1P_1024x64_c2_bm_bist single_port_fault fault (.clk(A_CLK));
bind RM_IHPSG13_2P_256x32_c2_bm_bist dual_port_fault fault (.clk(A_CLK));
bind RM_IHPSG13_2P_512x32_c2_bm_bist dual_port_fault fault (.clk(A_CLK));
