// AHB-Lite master and fabric reset, driven on the falling edge of hclk
`timescale 1ns / 1ps

package tb_ahb_pkg;
  import tb_env_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  class ahb_master_c;
    virtual tb_host_if host;

    function new(virtual tb_host_if bus);
      host = bus;
      bus_hreset_n = 0;
      ->bus_update;
      bus_idle();
      bus_hwdata = '0;
      bus_hready = 1;
      ->bus_update;
    endfunction

    function void address_phase(logic [11:0] address, bit write, logic [2:0] size,
                                logic [1:0] trans = NONSEQ, bit select = 1);
      bus_hsel = select;
      bus_haddr = address;
      bus_htrans = trans;
      bus_hwrite = write;
      bus_hsize = size;
      ->bus_update;
    endfunction

    function void bus_idle();
      bus_hsel = 0;
      bus_haddr = '0;
      bus_htrans = IDLE;
      bus_hwrite = 0;
      bus_hsize = 3'd2;
      ->bus_update;
    endfunction

    task idle(int cycles);
      repeat (cycles) @(negedge host.hclk);
    endtask

    task write(logic [11:0] address, logic [31:0] value, logic [2:0] size = 3'd2);
      @(negedge host.hclk);
      address_phase(address, 1, size);
      @(negedge host.hclk);
      bus_idle();
      bus_hwdata = value;
      ->bus_update;
    endtask

    task read(logic [11:0] address, output logic [31:0] value);
      @(negedge host.hclk);
      address_phase(address, 0, 3'd2);
      @(negedge host.hclk);
      bus_idle();
      bus_hwdata = 32'hDEAD_BEEF;
      ->bus_update;
      value = bus_hrdata;
    endtask

    task read_check(logic [11:0] address, logic [31:0] expected_value,
                    logic [31:0] mask = 32'hFFFF_FFFF, string what = "");
      logic [31:0] value;
      read(address, value);
      if ((value & mask) !== (expected_value & mask))
        fail($sformatf("read of 0x%03h %s gave 0x%08h, expected 0x%08h (mask 0x%08h)", address,
                       what, value, expected_value, mask));
    endtask

    // Back-to-back writes, one address phase per cycle, with gaps[i] idle cycles before write i
    task write_burst(logic [11:0] addresses [$], logic [31:0] values [$], int gaps [$] = {});
      bit pending;
      logic [31:0] pending_value;
      pending = 0;
      @(negedge host.hclk);
      foreach (addresses[i]) begin
        for (int g = 0; g < (i < gaps.size() ? gaps[i] : 0); g++) begin
          bus_idle();
          if (pending)
            bus_hwdata = pending_value;
          pending = 0;
          ->bus_update;
          @(negedge host.hclk);
        end
        address_phase(addresses[i], 1, 3'd2);
        if (pending)
          bus_hwdata = pending_value;
        ->bus_update;
        pending = 1;
        pending_value = values[i];
        @(negedge host.hclk);
      end
      bus_idle();
      bus_hwdata = pending_value;
      ->bus_update;
    endtask

    // Back-to-back reads, one address phase per cycle
    task read_burst(logic [11:0] addresses [$], output logic [31:0] values [$]);
      values = {};
      @(negedge host.hclk);
      foreach (addresses[i]) begin
        address_phase(addresses[i], 0, 3'd2);
        if (i > 0)
          values.push_back(bus_hrdata);
        @(negedge host.hclk);
      end
      bus_idle();
      values.push_back(bus_hrdata);
    endtask

    // A write whose data phase meets ahb_hreset_n low (phase 1), or whose address phase
    // does (phase 0); either way the transfer is lost
    task write_into_reset(logic [11:0] address, logic [31:0] value, int phase);
      @(negedge host.hclk);
      address_phase(address, 1, 3'd2);
      if (phase == 0)
        bus_hreset_n = 0;
      ->bus_update;
      @(negedge host.hclk);
      bus_idle();
      bus_hwdata = value;
      bus_hreset_n = phase == 0;
      ->bus_update;
      @(negedge host.hclk);
      bus_hreset_n = 1;
      ->bus_update;
    endtask

    // A transfer that the slave must not take: IDLE, BUSY, not selected, hready low
    task write_not_taken(logic [11:0] address, logic [31:0] value, int kind);
      @(negedge host.hclk);
      case (kind)
        0: address_phase(address, 1, 3'd2, IDLE);
        1: address_phase(address, 1, 3'd2, BUSY);
        2: address_phase(address, 1, 3'd2, NONSEQ, 0);
        default: begin
          address_phase(address, 1, 3'd2);
          bus_hready = 0;
          ->bus_update;
        end
      endcase
      @(negedge host.hclk);
      bus_idle();
      bus_hready = 1;
      bus_hwdata = value;
      ->bus_update;
    endtask

    // Released on the falling edge, so the next rising edge already sees it high
    task reset_pulse(int cycles);
      @(negedge host.hclk);
      bus_hreset_n = 0;
      ->bus_update;
      bus_idle();
      repeat (cycles) @(negedge host.hclk);
      bus_hreset_n = 1;
      ->bus_update;
    endtask

    // A read whose data phase is the last cycle before ahb_hreset_n, so the value read is the
    // register's last before the reset
    task read_then_reset(logic [11:0] address, output logic [31:0] value);
      @(negedge host.hclk);
      address_phase(address, 0, 3'd2);
      @(negedge host.hclk);
      bus_idle();
      bus_hreset_n = 0;
      ->bus_update;
      value = bus_hrdata;
    endtask

    // Reset held for as long as the caller needs
    task reset_assert();
      @(negedge host.hclk);
      bus_hreset_n = 0;
      bus_idle();
      ->bus_update;
    endtask

    task reset_release();
      @(negedge host.hclk);
      bus_hreset_n = 1;
      ->bus_update;
    endtask

    // Reset, a write in the first cycle after it, and a read back
    task reset_then_write(int cycles, logic [11:0] address, logic [31:0] value,
                          logic [31:0] mask);
      @(negedge host.hclk);
      bus_hreset_n = 0;
      ->bus_update;
      bus_idle();
      repeat (cycles) @(negedge host.hclk);
      bus_hreset_n = 1;
      ->bus_update;
      address_phase(address, 1, 3'd2);
      @(negedge host.hclk);
      bus_idle();
      bus_hwdata = value;
      ->bus_update;
      read_check(address, value, mask, "in the first cycle after ahb_hreset_n");
    endtask
  endclass
endpackage
