// SRAM wrapper with gated port clocks: read data timing, hold, and the macro model's collision check
`timescale 1ns/1ps
module sram_gate_tb;

    string test = "ports";
    int seed = 1;

    logic clk = 0;
    logic hold = 0;
    logic clocks_on = 1;
    logic p0_en = 0;
    logic p0_we = 0;
    logic [8:0] p0_addr = 0;
    logic [31:0] p0_wdata = 0;
    logic p1_en = 0;
    logic [8:0] p1_addr = 0;
    wire [31:0] p0_rdata;
    wire [31:0] p1_rdata;

    sram_512x32 dut (
        .clk       (clk),
        .hold      (hold),
        .clocks_on (clocks_on),
        .p0_en     (p0_en),
        .p0_we     (p0_we),
        .p0_addr   (p0_addr),
        .p0_wdata  (p0_wdata),
        .p0_rdata  (p0_rdata),
        .p1_en     (p1_en),
        .p1_addr   (p1_addr),
        .p1_rdata  (p1_rdata)
    );

    always #5 clk = ~clk;

    // expected read data
    typedef enum {UNKNOWN, DATA, IGNORE} expect_kind;

    logic [31:0] shadow [512];
    expect_kind expect_now [2] = '{UNKNOWN, UNKNOWN};
    logic [31:0] expect_data [2];
    int read_address [2] = '{-1, -1};
    int read_cycle [2] = '{-1, -1};

    int cycle = 0;
    int errors = 0;
    int data_checks = 0;
    int unknown_checks = 0;
    int unknown_after_read = 0;
    int hold_cycles = 0;
    bit collision_planned = 0;

    // The collision runs judge read data but not its unknown cycles, so that
    // the model's check is the only one that can fail them.
    bit check_unknown = 1;

    // Only the first 20 failures are printed, and each one fails the run.
    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $error("%s", message);
        end
    endfunction

    function automatic void check_port(int port, logic [31:0] rdata);
        if (expect_now[port] == DATA) begin
            data_checks++;
            if (rdata !== expect_data[port]) begin
                fail($sformatf("cycle %0d: port %0d read data %h, expected %h from the read of address %0d in cycle %0d",
                               cycle, port, rdata, expect_data[port], read_address[port], read_cycle[port]));
            end
        end else if (expect_now[port] == UNKNOWN && check_unknown) begin
            unknown_checks++;
            if (read_cycle[port] == cycle - 2) begin
                unknown_after_read++;
            end
            if (rdata !== 32'bx) begin
                fail($sformatf("cycle %0d: port %0d read data %h, expected unknown after the read of address %0d in cycle %0d",
                               cycle, port, rdata, read_address[port], read_cycle[port]));
            end
        end
    endfunction

    // Outputs are compared at the rising edge, before the macro updates them,
    // as the register that takes the read data would see them.
    always @(posedge clk) begin
        bit p0_read;
        bit p0_write;
        bit p1_read;

        check_port(0, p0_rdata);
        check_port(1, p1_rdata);

        p0_read = p0_en && !p0_we && !hold;
        p0_write = p0_en && p0_we && !hold;
        p1_read = p1_en && !hold;

        expect_now[0] <= p0_read ? DATA : UNKNOWN;
        expect_data[0] <= shadow[p0_addr];
        if (p0_read) begin
            read_address[0] <= p0_addr;
            read_cycle[0] <= cycle;
        end

        expect_now[1] <= p1_read ? DATA : UNKNOWN;
        expect_data[1] <= shadow[p1_addr];
        if (p1_read) begin
            read_address[1] <= p1_addr;
            read_cycle[1] <= cycle;
        end

        // The specification leaves a same-address collision undefined.
        if (p1_read && p0_write && p1_addr == p0_addr) begin
            if (!collision_planned) begin
                fail($sformatf("cycle %0d: the bench drove a read of address %0d on port 1 while port 0 writes it",
                               cycle, p1_addr));
            end
            expect_now[1] <= IGNORE;
        end

        if (p0_write) begin
            shadow[p0_addr] <= p0_wdata;
        end

        if (hold) begin
            hold_cycles++;
        end

        cycle <= cycle + 1;
    end

    // stimulus
    task automatic step();
        @(posedge clk);
        #1;
    endtask

    task automatic idle_port_0();
        p0_en = 0;
        p0_we = $urandom;
        p0_addr = $urandom;
        p0_wdata = $urandom;
    endtask

    task automatic idle_port_1();
        p1_en = 0;
        p1_addr = $urandom;
    endtask

    task automatic write_0(int address, logic [31:0] data);
        p0_en = 1;
        p0_we = 1;
        p0_addr = address;
        p0_wdata = data;
    endtask

    task automatic read_0(int address);
        p0_en = 1;
        p0_we = 0;
        p0_addr = address;
        p0_wdata = $urandom;
    endtask

    task automatic read_1(int address);
        p1_en = 1;
        p1_addr = address;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) begin
            idle_port_0();
            idle_port_1();
            step();
        end
    endtask

    // core reset, released just after an edge as the reset synchronizer does
    task automatic reset(int cycles);
        clocks_on = 1;
        idle(cycles);
        clocks_on = 0;
    endtask

    // Port 1 stays off the address that port 0 writes in the same cycle.
    function automatic int other_address(int address);
        int result;
        result = $urandom % 512;
        if (result == address) begin
            result = (address + 1) % 512;
        end
        return result;
    endfunction

    task automatic fill();
        for (int address = 0; address < 512; address++) begin
            write_0(address, $urandom);
            idle_port_1();
            step();
        end
    endtask

    task automatic back_to_back(int cycles);
        for (int index = 0; index < cycles; index++) begin
            read_0($urandom % 512);
            idle_port_1();
            step();
        end
        idle(3);

        for (int index = 0; index < cycles; index++) begin
            idle_port_0();
            read_1($urandom % 512);
            step();
        end
        idle(3);

        // both ports, every fourth cycle on one address
        for (int index = 0; index < cycles; index++) begin
            int address;
            address = $urandom % 512;
            read_0(address);
            read_1(index % 4 == 0 ? address : $urandom % 512);
            step();
        end
        idle(3);

        // port 0 writing while port 1 reads
        for (int index = 0; index < cycles; index++) begin
            int address;
            address = $urandom % 512;
            write_0(address, $urandom);
            read_1(other_address(address));
            step();
        end
        idle(3);
    endtask

    task automatic with_gaps();
        for (int gap = 1; gap <= 4; gap++) begin
            repeat (8) begin
                read_0($urandom % 512);
                idle_port_1();
                step();
                idle(gap);
            end
            repeat (8) begin
                idle_port_0();
                read_1($urandom % 512);
                step();
                idle(gap);
            end
            repeat (8) begin
                read_0($urandom % 512);
                read_1($urandom % 512);
                step();
                idle(gap);
            end

            // ports out of step by one cycle
            repeat (8) begin
                read_0($urandom % 512);
                idle_port_1();
                step();
                idle_port_0();
                read_1($urandom % 512);
                step();
                idle(gap);
            end
        end
    endtask

    // Write and read back one address on each port, then a read followed by
    // a write, whose edge must also end the read data.
    task automatic write_read_mixes();
        repeat (16) begin
            int address;
            address = $urandom % 512;
            write_0(address, $urandom);
            idle_port_1();
            step();
            read_0(address);
            read_1(address);
            step();
            idle($urandom % 3);
        end
        repeat (16) begin
            int address;
            address = $urandom % 512;
            read_0(address);
            idle_port_1();
            step();
            write_0(address, $urandom);
            read_1(other_address(address));
            step();
            idle(1 + $urandom % 2);
        end
    endtask

    // Writes and reads under hold must not reach the macro, wherever hold
    // meets the traffic.
    task automatic hold_cases();
        int addresses [8];
        foreach (addresses[index]) begin
            addresses[index] = $urandom % 512;
        end

        // hold right after a read on each port
        read_0(addresses[0]);
        read_1(addresses[1]);
        step();
        hold = 1;
        foreach (addresses[index]) begin
            write_0(addresses[index], ~shadow[addresses[index]]);
            read_1(addresses[(index + 1) % 8]);
            step();
        end

        // reads under hold, then a read in the first cycle after it
        foreach (addresses[index]) begin
            read_0(addresses[index]);
            read_1(addresses[index]);
            step();
        end
        hold = 0;
        read_0(addresses[2]);
        read_1(addresses[3]);
        step();
        idle(2);

        // one cycle of hold between back-to-back reads
        foreach (addresses[index]) begin
            read_0(addresses[index]);
            read_1(addresses[7 - index]);
            step();
            hold = 1;
            write_0(addresses[index], $urandom);
            read_1(addresses[index]);
            step();
            hold = 0;
        end
        idle(2);

        // hold with both ports idle
        hold = 1;
        idle(4);
        hold = 0;
        idle(2);

        // everything written before hold reads back
        foreach (addresses[index]) begin
            read_0(addresses[index]);
            read_1(addresses[7 - index]);
            step();
        end
        idle(3);
    endtask

    // Busy shares change every 200 cycles, from nearly idle to nearly full,
    // with short holds now and then.
    task automatic random_traffic(int cycles);
        int busy_0;
        int busy_1;
        for (int index = 0; index < cycles; index++) begin
            if (index % 200 == 0) begin
                busy_0 = 5 + $urandom % 91;
                busy_1 = 5 + $urandom % 91;
            end
            hold = ($urandom % 100) < 2;
            if (($urandom % 100) < busy_0) begin
                if ($urandom % 2) begin
                    write_0($urandom % 512, $urandom);
                end else begin
                    read_0($urandom % 512);
                end
            end else begin
                idle_port_0();
            end
            if (($urandom % 100) < busy_1) begin
                read_1(p0_en && p0_we ? other_address(p0_addr) : $urandom % 512);
            end else begin
                idle_port_1();
            end
            step();
        end
        hold = 0;
        idle(3);
    endtask

    task automatic run_ports();
        int random_cycles = 4000;
        void'($value$plusargs("cycles=%d", random_cycles));
        fill();
        back_to_back(64);
        with_gaps();
        write_read_mixes();
        hold_cases();
        random_traffic(random_cycles);
        $display("ports: %0d cycles, %0d data checks, %0d unknown checks (%0d in the cycle after a read's data), %0d hold cycles",
                 cycle, data_checks, unknown_checks, unknown_after_read, hold_cycles);
    endtask

    // The model arms its check on a clk0 edge with both ports deselected, and
    // stays armed from then on. The bench clears the arming before each
    // planting, so that only the idle edge after the port 0 access can arm it.
    task automatic plant_collision(bit write_first, int address);
        dut.u_macro.armed = 1'b0;
        if (write_first) begin
            write_0(address, $urandom);
        end else begin
            read_0(address);
        end
        idle_port_1();
        step();
        idle(1);
        collision_planned = 1;
        write_0(address, $urandom);
        read_1(address);
        $display("collision planted at address %0d in cycle %0d, after a port 0 %s and an idle cycle",
                 address, cycle, write_first ? "write" : "read");
        step();
        collision_planned = 0;
        idle(3);
    endtask

    task automatic run_collision();
        fill();
        plant_collision(1, 77);
        read_0(77);
        read_1(76);
        step();
        idle(4);
        plant_collision(0, 300);
        idle(4);
    endtask

    // Hold runs both port clocks with both ports deselected, so one cycle of
    // hold with no access before it must arm the cleared check as well.
    task automatic run_hold_clocks();
        fill();
        idle(2);
        dut.u_macro.armed = 1'b0;
        hold = 1;
        idle(1);
        hold = 0;
        collision_planned = 1;
        write_0(450, $urandom);
        read_1(450);
        $display("collision planted at address 450 in cycle %0d, after one cycle of hold and no access", cycle);
        step();
        collision_planned = 0;
        idle(4);
    endtask

    // The reset cycles are the only idle edges before this collision, so the
    // model's check is left as they armed it.
    task automatic run_reset_collision();
        collision_planned = 1;
        write_0(200, $urandom);
        read_1(200);
        $display("collision planted at address 200 in cycle %0d, the first after reset", cycle);
        step();
        collision_planned = 0;
        idle(4);
    endtask

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        check_unknown = test == "ports";
        reset(4);
        case (test)
            "ports": run_ports();
            "collision": run_collision();
            "hold_clocks": run_hold_clocks();
            "reset_collision": run_reset_collision();
            default: begin
                fail($sformatf("unknown test %s", test));
            end
        endcase
        if (errors == 0) begin
            $display("BENCH PASS %s", test);
        end else begin
            $display("BENCH FAIL %s, %0d errors", test, errors);
        end
        $finish;
    end

    initial begin
        #1ms;
        fail("watchdog");
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
