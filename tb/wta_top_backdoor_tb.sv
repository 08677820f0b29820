// ----------------------------------------------------------------------------
// wta_top_backdoor_tb.sv  White-box top for runs that reach the design
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module wta_top_backdoor_tb;

  wta_top_tb bench ();

  // ==========================================================================
  // State rows
  // ==========================================================================
  // last_arrival is bits 52:13 of the state word, in bank index[2:0] at row
  // index[10:3] (Ektara-WTA Interface, section 7)
  task automatic write_arrival(input int index, input logic [39:0] value);
    logic [7:0] row;
    row = 8'(index >> 3);
    case (index & 7)
      0: bench.dut.u_bank0.u_state.u_mem.core.rows[row][52:13] = value;
      1: bench.dut.u_bank1.u_state.u_mem.core.rows[row][52:13] = value;
      2: bench.dut.u_bank2.u_state.u_mem.core.rows[row][52:13] = value;
      3: bench.dut.u_bank3.u_state.u_mem.core.rows[row][52:13] = value;
      4: bench.dut.u_bank4.u_state.u_mem.core.rows[row][52:13] = value;
      5: bench.dut.u_bank5.u_state.u_mem.core.rows[row][52:13] = value;
      6: bench.dut.u_bank6.u_state.u_mem.core.rows[row][52:13] = value;
      default: bench.dut.u_bank7.u_state.u_mem.core.rows[row][52:13] = value;
    endcase
  endtask

  function automatic logic [39:0] read_arrival(input int index);
    logic [7:0] row;
    row = 8'(index >> 3);
    case (index & 7)
      0: return bench.dut.u_bank0.u_state.u_mem.core.rows[row][52:13];
      1: return bench.dut.u_bank1.u_state.u_mem.core.rows[row][52:13];
      2: return bench.dut.u_bank2.u_state.u_mem.core.rows[row][52:13];
      3: return bench.dut.u_bank3.u_state.u_mem.core.rows[row][52:13];
      4: return bench.dut.u_bank4.u_state.u_mem.core.rows[row][52:13];
      5: return bench.dut.u_bank5.u_state.u_mem.core.rows[row][52:13];
      6: return bench.dut.u_bank6.u_state.u_mem.core.rows[row][52:13];
      default: return bench.dut.u_bank7.u_state.u_mem.core.rows[row][52:13];
    endcase
  endfunction

  // ==========================================================================
  // Requests of the bench
  // ==========================================================================
  // The write is made at a falling core_clk edge, away from the SRAM's own.
  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (bench.backdoor_request != seen);
      seen = bench.backdoor_request;
      @(negedge bench.core_clk);
      case (bench.backdoor_op)
        bench.BACKDOOR_AGE_FORCE:   force bench.dut.u_scrubber.age_due = 1'b1;
        bench.BACKDOOR_AGE_RELEASE: release bench.dut.u_scrubber.age_due;
        bench.BACKDOOR_WRITE:       write_arrival(bench.backdoor_index, bench.backdoor_value);
        bench.BACKDOOR_READ:        bench.backdoor_value = read_arrival(bench.backdoor_index);
        default:                    ;
      endcase
      bench.backdoor_done++;
    end
  end

endmodule
