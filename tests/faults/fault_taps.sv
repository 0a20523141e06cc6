// Fault campaign taps, bound into every protected register copy and every checked memory of the design.

// REGISTRY
// Each bound tap adds itself at time 0, so the campaign lists what the
// elaborated design holds rather than a written list.
// Under Verilator 5.046 an event fired in one pass of the active region is
// lost when another process goes back to waiting on it later in that pass.
// The code run before that wait clears the event and then tests the wrong
// trigger bit, so the processes already waiting are never woken. Every tap
// therefore returns to waiting on fire only after a #0, in the inactive
// region, and the scenario fires again where no tap took the request.
package fault_registry;
    string     paths [$];
    string     kinds [$];
    int        widths [$];
    int        depths [$];

    int        target  = -1;
    int        partner = -1;           // second copy flipped on the same edge, -1 for none
    int        address = 0;            // word, or -1 for a word far from the line's pointers
    int        bit_index = 0;
    bit [71:0] mask    = 72'd0;
    int        done    = 0;            // serial of the last applied request
    int        taken   = 0;            // serial of the last request that its tap woke for
    int        serial  = 0;
    int        chosen  = 0;            // word that was flipped
    bit        now     = 1'b0;         // deposit at once, the caller being on a falling edge
    event      fire;

    // register flips that wait for a reset to end, or stay until a load
    bit        after_release = 1'b0;   // deposit on the first falling edge after the copy's reset ends
    bit        keep      = 1'b0;       // leave a held flip in place and time its repair
    int        keep_limit = 0;         // edges to watch for the repair
    bit        in_reset  = 1'b0;       // the copy was in reset at the deposit
    bit        masked    = 1'b0;       // the other two copies agreed on the bit at the deposit
    bit        changed   = 1'b0;       // a load flop flip left its copy different from the others
    int        repaired  = 0;          // serial of the last watched flip whose copies agree again
    int        repair_edges = 0;       // falling edges from the deposit to the agreement
    bit        repair_loaded = 1'b0;   // the copy was loaded while it was watched
    bit        settled = 1'b0;         // a FIFO was empty with both pointers crossed at a pointer flip

    // lines for the log from taps that act on their own after the request
    string     notes [$];

    // A tap takes each serial once, so a request fired again after a lost
    // event is never applied twice.
    function automatic bit wake(input int id, inout int last_serial);
        if (serial == last_serial || (target != id && partner != id))
            return 1'b0;
        last_serial = serial;
        if (target == id)
            taken = serial;
        return 1'b1;
    endfunction

    function automatic int add(input string path, input string kind, input int width, input int depth);
        paths.push_back(path);
        kinds.push_back(kind);
        widths.push_back(width);
        depths.push_back(depth);
        return paths.size() - 1;
    endfunction

    // GROUP.tmr_a.fault_tap from the path of a tap bound into the group
    function automatic string copy_path(input string tap_path, input int copy);
        int last = tap_path.len() - 1;
        while (last > 0 && tap_path[last] != ".") last--;
        return {tap_path.substr(0, last), copy == 0 ? "tmr_a" : copy == 1 ? "tmr_b" : "tmr_c", ".fault_tap"};
    endfunction

    // copy A, B or C of a group from the tap's path, -1 for none
    function automatic int copy_index(input string path);
        for (int i = 0; i + 5 <= path.len(); i++) begin
            if (path.substr(i, i + 4) == "tmr_a") return 0;
            if (path.substr(i, i + 4) == "tmr_b") return 1;
            if (path.substr(i, i + 4) == "tmr_c") return 2;
        end
        return -1;
    endfunction
endpackage

// REGISTER COPIES
// A copy cannot see its siblings, so the taps are bound where the three
// copies meet (tmr_group, cdc_sync_voted), one per copy, and each is
// registered under its copy's path (GROUP.tmr_a.fault_tap).
// A held copy (the bank records) keeps an upset until its group is next
// loaded, which is up to two intervals away. The tap undoes such a flip
// eight edges later where the copy took no load in between, so that the
// next flip of the campaign never meets a second wrong copy of the same bit.
// Every other copy loads on every edge and is never undone. A flip
// requested with keep stays, and the tap watches the group until its
// copies agree again.
module fault_tmr_tap #(parameter WIDTH = 8, parameter COPY = 0) (
    input wire             clk,
    input wire             rst,
    input wire             load,
    input wire [WIDTH-1:0] copy_a,
    input wire [WIDTH-1:0] copy_b,
    input wire [WIDTH-1:0] copy_c
);
    int id;

    initial id = fault_registry::add(fault_registry::copy_path($sformatf("%m"), COPY), "tmr", WIDTH, 1);

    function automatic bit others_agree(input int b);
        case (COPY)
            0:       return copy_b[b] == copy_c[b];
            1:       return copy_a[b] == copy_c[b];
            default: return copy_a[b] == copy_b[b];
        endcase
    endfunction

    function automatic bit copies_agree();
        return copy_a == copy_b && copy_a == copy_c;
    endfunction

    // the sibling names resolve upwards into the group
    task automatic flip(input int b);
        case (COPY)
            0:       tmr_a.state[b] = ~tmr_a.state[b];
            1:       tmr_b.state[b] = ~tmr_b.state[b];
            default: tmr_c.state[b] = ~tmr_c.state[b];
        endcase
    endtask

    int last_serial = 0;

    always @(fault_registry::fire)
        if (fault_registry::wake(id, last_serial)) begin
            automatic int b       = fault_registry::bit_index;
            automatic bit keep    = fault_registry::keep && fault_registry::target == id;
            automatic int limit   = fault_registry::keep_limit;
            automatic int serial  = fault_registry::serial;
            automatic int edges   = 0;
            automatic bit loaded  = 1'b0;
            if (fault_registry::after_release) begin
                @(negedge clk);
                while (!rst) @(negedge clk);
                while (rst) @(negedge clk);
            end else begin
                @(negedge clk);
            end
            if (fault_registry::target == id) begin
                fault_registry::in_reset = rst;
                fault_registry::masked   = others_agree(b);
            end
            flip(b);
            fault_registry::chosen = 0;
            fault_registry::done   = fault_registry::serial;
            if (keep) begin
                do begin
                    loaded = loaded | load;
                    @(negedge clk);
                    edges++;
                end while (!copies_agree() && edges < limit);
                fault_registry::repair_edges  = edges;
                fault_registry::repair_loaded = loaded;
                fault_registry::repaired      = serial;
            end else begin
                repeat (8) begin
                    @(posedge clk);
                    loaded = loaded | load;
                end
                @(negedge clk);
                if (!loaded)
                    flip(b);
            end
            #0;
        end
endmodule

// LOAD FLOPS
// A group with LOAD_STAGE loads each copy from a flop of its own. A flip
// there makes one copy load out of turn or miss its load, which leaves it
// wrong until the group is next loaded, so the tap watches the group until
// its copies agree again.
module fault_load_tap #(parameter LOAD_STAGE = 0) (input wire clk);
    generate
    if (LOAD_STAGE != 0) begin : g_load
        int id;

        initial id = fault_registry::add($sformatf("%m"), "load", 3, 1);

        int last_serial = 0;

        always @(fault_registry::fire)
            if (fault_registry::wake(id, last_serial)) begin
                automatic int b      = fault_registry::bit_index;
                automatic int limit  = fault_registry::keep_limit;
                automatic int serial = fault_registry::serial;
                automatic int edges  = 0;
                if (!fault_registry::now)
                    @(negedge clk);
                tmr_group.staged.load_q[b] = ~tmr_group.staged.load_q[b];
                fault_registry::chosen = int'(tmr_group.staged.load_q);
                fault_registry::done   = fault_registry::serial;
                @(negedge clk);
                fault_registry::changed = tmr_group.copy_a != tmr_group.copy_b ||
                                          tmr_group.copy_a != tmr_group.copy_c;
                while ((tmr_group.copy_a != tmr_group.copy_b || tmr_group.copy_a != tmr_group.copy_c) &&
                       edges < limit) begin
                    @(negedge clk);
                    edges++;
                end
                fault_registry::repair_edges  = edges;
                fault_registry::repair_loaded = 1'b1;
                fault_registry::repaired      = serial;
                #0;
            end
    end
    endgenerate
endmodule

module fault_deskew_tap (input wire clk, input wire rst);
    int id;

    initial id = fault_registry::add($sformatf("%m"), "deskew", 26, 1);

    int last_serial = 0;

    always @(fault_registry::fire)
        if (fault_registry::wake(id, last_serial)) begin
            automatic int b = fault_registry::bit_index;
            if (fault_registry::after_release) begin
                @(negedge clk);
                while (!rst) @(negedge clk);
                while (rst) @(negedge clk);
            end else begin
                @(negedge clk);
            end
            if (fault_registry::target == id) begin
                fault_registry::in_reset = rst;
                fault_registry::masked   = capture_settings_copy.other_1[b] == capture_settings_copy.other_2[b];
            end
            capture_settings_copy.copy[b] = ~capture_settings_copy.copy[b];
            fault_registry::chosen = 0;
            fault_registry::done   = fault_registry::serial;
            #0;
        end
endmodule

// MEMORIES
// A flip is deposited between clock edges, so the next read of the word
// sees it and no write of the same edge is lost.
module fault_tap_ram_tap (input wire clk);
    int id;

    initial id = fault_registry::add($sformatf("%m"), "tap", 72, 2048);

    int last_serial = 0;

    always @(fault_registry::fire)
        if (fault_registry::wake(id, last_serial)) begin
            @(negedge clk);
            pfb_tap_ram.memory[fault_registry::address] =
                pfb_tap_ram.memory[fault_registry::address] ^ fault_registry::mask;
            fault_registry::chosen = fault_registry::address;
            fault_registry::done   = fault_registry::serial;
            #0;
        end
endmodule

module fault_delay_ram_tap #(parameter WIDTH = 26) (input wire clk);
    int id;

    initial id = fault_registry::add($sformatf("%m"), "pfb_delay", WIDTH, 2048);

    int last_serial = 0;

    always @(fault_registry::fire)
        if (fault_registry::wake(id, last_serial)) begin
            @(negedge clk);
            pfb_delay_ram.memory[fault_registry::address] =
                pfb_delay_ram.memory[fault_registry::address] ^ fault_registry::mask[WIDTH-1:0];
            fault_registry::chosen = fault_registry::address;
            fault_registry::done   = fault_registry::serial;
            #0;
        end
endmodule

module fault_fft_line_tap #(parameter DEPTH = 64, parameter PARTS = 2, parameter EBR = 1) (input wire clk);
    generate
    if (EBR) begin : g_line
        localparam WIDTH = 20 * PARTS;
        int id;

        initial id = fault_registry::add($sformatf("%m"), "fft_line", WIDTH, DEPTH);

        int last_serial = 0;

        // Address -1 picks the word half a line from the write pointer, which
        // is read before it is written again.
        always @(fault_registry::fire)
            if (fault_registry::wake(id, last_serial)) begin
                automatic int word;
                @(negedge clk);
                word = fault_registry::address;
                if (word < 0)
                    word = (int'(fft_delay.g_ram.wr_count) + DEPTH / 2) % DEPTH;
                fft_delay.g_ram.line[word] = fft_delay.g_ram.line[word] ^ fault_registry::mask[WIDTH-1:0];
                fault_registry::chosen = word;
                fault_registry::done   = fault_registry::serial;
                #0;
            end
    end
    endgenerate
endmodule

module fault_bank_tap #(parameter WIDTH = 72, parameter ADDR = 10) (input wire clk);
    int id;

    initial id = fault_registry::add($sformatf("%m"), "bank", WIDTH, 1 << ADDR);

    int last_serial = 0;

    always @(fault_registry::fire)
        if (fault_registry::wake(id, last_serial)) begin
            if (!fault_registry::now)
                @(negedge clk);
            dsp72_ram.mem[fault_registry::address] =
                dsp72_ram.mem[fault_registry::address] ^ fault_registry::mask[WIDTH-1:0];
            fault_registry::chosen = fault_registry::address;
            fault_registry::done   = fault_registry::serial;
            #0;
        end
endmodule

// Twiddle table word, in the two tables that sit in EBR.
module fault_twiddle_tap #(parameter K = 9) (input wire clk);
    generate
    if (K >= 7) begin : g_table
        int id;

        initial id = fault_registry::add($sformatf("%m"), "twiddle", 41, 1 << K);

        int last_serial = 0;

        always @(fault_registry::fire)
            if (fault_registry::wake(id, last_serial)) begin
                @(negedge clk);
                fft_twiddle_rom.g_code.words[fault_registry::address] =
                    fft_twiddle_rom.g_code.words[fault_registry::address] ^ fault_registry::mask[40:0];
                fault_registry::chosen = fault_registry::address;
                fault_registry::done   = fault_registry::serial;
                #0;
            end
    end
    endgenerate
endmodule

// One bit of a FIFO word. Address -1 picks the word written last, which the
// read side has not yet taken while its pointer crosses.
module fault_fifo_tap #(parameter WIDTH = 8, parameter ADDR = 4) (input wire clk);
    int id;

    initial id = fault_registry::add($sformatf("%m"), "fifo", WIDTH, 1 << ADDR);

    int last_serial = 0;

    always @(fault_registry::fire)
        if (fault_registry::wake(id, last_serial)) begin
            automatic int word;
            @(negedge clk);
            word = fault_registry::address;
            if (word < 0)
                word = (int'(cdc_async_fifo.wr_bin) + (1 << ADDR) - 1) % (1 << ADDR);
            cdc_async_fifo.mem[word][fault_registry::bit_index] = ~cdc_async_fifo.mem[word][fault_registry::bit_index];
            fault_registry::chosen = word;
            fault_registry::done   = fault_registry::serial;
            #0;
        end
endmodule

// FIFO POINTERS
// The pointer registers of an asynchronous FIFO and the flops of its two
// pointer synchronizers, one target per FIFO. Bit b of the target is bit
// b % (ADDR + 1) of register b / (ADDR + 1), in the order of the names
// below. A flip is made on a falling edge of the register's own clock and
// stays, since the FIFO has no copy to repair it from. Address 1 waits until
// the FIFO is empty with both pointers crossed, address 0 flips at once.
module fault_pointer_tap #(parameter ADDR = 4) (input wire wr_clk, input wire rd_clk);
    localparam STEP = ADDR + 1;
    int id;

    initial id = fault_registry::add($sformatf("%m"), "fifo_pointer", 8 * STEP, 1);

    function automatic bit settled_empty();
        return cdc_async_fifo.wr_bin == cdc_async_fifo.rd_bin &&
               cdc_async_fifo.wr_rd_gray == cdc_async_fifo.rd_gray &&
               cdc_async_fifo.rd_wr_gray == cdc_async_fifo.wr_gray &&
               cdc_async_fifo.rd_ptr_to_wr.meta == cdc_async_fifo.rd_gray &&
               cdc_async_fifo.wr_ptr_to_rd.meta == cdc_async_fifo.wr_gray;
    endfunction

    task automatic flip(input int b);
        automatic int i = b % STEP;
        case (b / STEP)
            0: cdc_async_fifo.wr_bin[i]                = ~cdc_async_fifo.wr_bin[i];
            1: cdc_async_fifo.wr_gray[i]               = ~cdc_async_fifo.wr_gray[i];
            2: cdc_async_fifo.rd_bin[i]                = ~cdc_async_fifo.rd_bin[i];
            3: cdc_async_fifo.rd_gray[i]               = ~cdc_async_fifo.rd_gray[i];
            4: cdc_async_fifo.rd_ptr_to_wr.meta[i]     = ~cdc_async_fifo.rd_ptr_to_wr.meta[i];
            5: cdc_async_fifo.rd_ptr_to_wr.stable[i]   = ~cdc_async_fifo.rd_ptr_to_wr.stable[i];
            6: cdc_async_fifo.wr_ptr_to_rd.meta[i]     = ~cdc_async_fifo.wr_ptr_to_rd.meta[i];
            default: cdc_async_fifo.wr_ptr_to_rd.stable[i] = ~cdc_async_fifo.wr_ptr_to_rd.stable[i];
        endcase
    endtask

    int last_serial = 0;

    always @(fault_registry::fire)
        if (fault_registry::wake(id, last_serial)) begin
            automatic int  b          = fault_registry::bit_index;
            automatic bit  write_side = (b / STEP) inside {0, 1, 4, 5};
            automatic bit  wait_empty = fault_registry::address == 1;
            automatic int  edges      = 0;
            do begin
                if (write_side) @(negedge wr_clk);
                else @(negedge rd_clk);
                edges++;
            end while (wait_empty && !settled_empty() && edges < 100000);
            fault_registry::settled = settled_empty();
            flip(b);
            fault_registry::chosen = b / STEP;
            fault_registry::done   = fault_registry::serial;
            #0;
        end
endmodule

// PACKET FIFO POINTERS
// Bit b of the target is bit b % (ADDR + 1) of register b / (ADDR + 1),
// seven on the write side and then eight on the read side in the order of
// the names below. The last bit is the parity bit of the release pointer.
module fault_packet_pointer_tap #(parameter ADDR = 14) (input wire wr_clk, input wire rd_clk);
    localparam STEP = ADDR + 1;
    int id;

    initial id = fault_registry::add($sformatf("%m"), "packet_pointer", 15 * STEP + 1, 1);

    function automatic bit settled_empty();
        return packet_fifo.wr_ptr == packet_fifo.wr_commit && packet_fifo.rd_start == packet_fifo.rd_ptr &&
               packet_fifo.fetch_ptr == packet_fifo.rd_ptr && packet_fifo.rd_commit == packet_fifo.rd_ptr &&
               packet_fifo.wr_start_bin == packet_fifo.wr_commit;
    endfunction

    task automatic flip(input int b);
        automatic int i = b % STEP;
        case (b / STEP)
            0:  packet_fifo.wr_ptr[i]              = ~packet_fifo.wr_ptr[i];
            1:  packet_fifo.wr_commit[i]           = ~packet_fifo.wr_commit[i];
            2:  packet_fifo.commit_bin[i]          = ~packet_fifo.commit_bin[i];
            3:  packet_fifo.commit_gray[i]         = ~packet_fifo.commit_gray[i];
            4:  packet_fifo.wr_start_bin[i]        = ~packet_fifo.wr_start_bin[i];
            5:  packet_fifo.start_to_wr.meta[i]    = ~packet_fifo.start_to_wr.meta[i];
            6:  packet_fifo.start_to_wr.stable[i]  = ~packet_fifo.start_to_wr.stable[i];
            7:  packet_fifo.rd_ptr[i]              = ~packet_fifo.rd_ptr[i];
            8:  packet_fifo.rd_start[i]            = ~packet_fifo.rd_start[i];
            9:  packet_fifo.rd_commit[i]           = ~packet_fifo.rd_commit[i];
            10: packet_fifo.start_bin[i]           = ~packet_fifo.start_bin[i];
            11: packet_fifo.start_gray[i]          = ~packet_fifo.start_gray[i];
            12: packet_fifo.fetch_ptr[i]           = ~packet_fifo.fetch_ptr[i];
            13: packet_fifo.commit_to_rd.meta[i]   = ~packet_fifo.commit_to_rd.meta[i];
            14: packet_fifo.commit_to_rd.stable[i] = ~packet_fifo.commit_to_rd.stable[i];
            default: packet_fifo.rd_start_parity   = ~packet_fifo.rd_start_parity;
        endcase
    endtask

    int last_serial = 0;

    always @(fault_registry::fire)
        if (fault_registry::wake(id, last_serial)) begin
            automatic int b          = fault_registry::bit_index;
            automatic bit write_side = b / STEP < 7;
            automatic bit wait_empty = fault_registry::address == 1;
            automatic int edges      = 0;
            do begin
                if (write_side) @(negedge wr_clk);
                else @(negedge rd_clk);
                edges++;
            end while (wait_empty && !settled_empty() && edges < 100000);
            fault_registry::settled = settled_empty();
            flip(b);
            fault_registry::chosen = b / STEP;
            fault_registry::done   = fault_registry::serial;
            #0;
        end
endmodule

// FFT DELAY-LINE COUNTS
// The write and read counts of an EBR line, single copies whose distance is
// the delay. Bit b of the target is bit b of wr_count below LOG and bit
// b - LOG of rd_count from LOG on. The flip stays, since the line repairs
// the distance itself.
module fault_count_tap #(parameter DEPTH = 64, parameter EBR = 1) (input wire clk);
    generate
    if (EBR) begin : g_count
        localparam LOG = $clog2(DEPTH);
        int id;

        initial id = fault_registry::add($sformatf("%m"), "fft_count", 2 * LOG, 1);

        int last_serial = 0;

        always @(fault_registry::fire)
            if (fault_registry::wake(id, last_serial)) begin
                automatic int b = fault_registry::bit_index;
                @(negedge clk);
                if (b < LOG)
                    fft_delay.g_ram.wr_count[b] = ~fft_delay.g_ram.wr_count[b];
                else
                    fft_delay.g_ram.rd_count[b - LOG] = ~fft_delay.g_ram.rd_count[b - LOG];
                fault_registry::chosen = b < LOG ? 0 : 1;
                fault_registry::done   = fault_registry::serial;
                #0;
            end
    end
    endgenerate
endmodule

// HANDSHAKE WORDS
// The held word and the output register of a handshake with CHECK, and
// their parity bits. Bit b of the target is bit b of hold_data below WIDTH,
// hold_parity at WIDTH, bit b - WIDTH - 1 of dst_data above that, and
// dst_parity at 2 WIDTH + 1. A request arms a chain of address flips from
// bit bit_index on, one bit in each word: a bit of the held word is flipped
// 1 ns after the take of the word, a bit of the output register 1 ns after
// its capture, and each flip goes into a word taken after the one flipped
// before, so that no word carries two. The request is done at once, and the
// tap notes every flip and every word that reaches the destination, with
// whether it was flipped, passed the check and equals the word sent.
module fault_handshake_tap #(parameter WIDTH = 8, parameter CHECK = 0) (
    input wire request,
    input wire strobe
);
    generate
    if (CHECK != 0) begin : g_check
        int id;

        initial id = fault_registry::add($sformatf("%m"), "handshake", 2 * WIDTH + 2, 1);

        int           taken = 0;              // words taken by the source
        int           arrived = 0;            // words captured by the destination
        bit [WIDTH:0] sent [$];               // parity and word of each word not yet captured
        bit           hits [$];
        int           next_bit = 0;
        int           left = 0;               // flips still armed
        int           last_word = 0;          // word of the last flip
        int           last_serial = 0;

        task automatic flip(input int b);
            if (b < WIDTH)
                cdc_handshake.hold_data[b] = ~cdc_handshake.hold_data[b];
            else if (b == WIDTH)
                cdc_handshake.hold_parity = ~cdc_handshake.hold_parity;
            else if (b <= 2 * WIDTH)
                cdc_handshake.dst_data[b - WIDTH - 1] = ~cdc_handshake.dst_data[b - WIDTH - 1];
            else
                cdc_handshake.dst_parity = ~cdc_handshake.dst_parity;
            fault_registry::notes.push_back($sformatf("handshake_flip %0d %0d %0d %0.3f", id, b, last_word,
                                                      $realtime));
        endtask

        always @(fault_registry::fire)
            if (fault_registry::wake(id, last_serial)) begin
                next_bit  = fault_registry::bit_index;
                left      = fault_registry::address;
                last_word = taken;
                fault_registry::chosen = taken;
                fault_registry::done   = fault_registry::serial;
                #0;
            end

        always @(posedge request) begin
            #1;
            taken++;
            sent.push_back({cdc_handshake.hold_parity, cdc_handshake.hold_data});
            hits.push_back(1'b0);
            if (left > 0 && next_bit <= WIDTH && taken > last_word) begin
                last_word = taken;
                flip(next_bit);
                hits[hits.size() - 1] = 1'b1;
                next_bit++;
                left--;
            end
        end

        always @(posedge strobe) begin
            automatic bit [WIDTH:0] word = 0;
            automatic bit           hit = 1'b0;
            #1;
            arrived++;
            if (sent.size() > 0) begin
                word = sent.pop_front();
                hit  = hits.pop_front();
            end
            if (left > 0 && next_bit > WIDTH && arrived > last_word) begin
                last_word = arrived;
                flip(next_bit);
                hit = 1'b1;
                next_bit++;
                left--;
            end
            #1;
            fault_registry::notes.push_back($sformatf("handshake_word %0d %0d %0.3f %0d %0d %0d", id, arrived,
                                                      $realtime, hit, cdc_handshake.dst_valid,
                                                      {cdc_handshake.dst_parity, cdc_handshake.dst_data} == word));
        end
    end
    endgenerate
endmodule

// TWIDDLE SCRUB SLOT
// The code word of the slot of a coded table (job_code), which is a single
// copy. The slot's control is a voted group with taps of its own. Address 1
// waits until a write waits in the slot.
module fault_slot_tap #(parameter K = 9) (input wire clk);
    generate
    if (K >= 7) begin : g_slot
        int id;

        initial id = fault_registry::add($sformatf("%m"), "twiddle_slot", 41, 1);

        int last_serial = 0;

        always @(fault_registry::fire)
            if (fault_registry::wake(id, last_serial)) begin
                automatic int edges = 0;
                do begin
                    @(negedge clk);
                    edges++;
                end while (fault_registry::address == 1 && !(fft_twiddle.g_coded.job && !fft_twiddle.g_coded.job_rebuild)
                           && edges < 1000000);
                fault_registry::settled = fft_twiddle.g_coded.job;
                fft_twiddle.g_coded.job_code[fault_registry::bit_index] =
                    ~fft_twiddle.g_coded.job_code[fault_registry::bit_index];
                fault_registry::chosen = 0;
                fault_registry::done   = fault_registry::serial;
                #0;
            end
    end
    endgenerate
endmodule

bind tmr_group fault_tmr_tap #(.WIDTH(WIDTH), .COPY(0)) fault_tap_a (
    .clk(clk), .rst(rst), .load(take[0]), .copy_a(copy_a), .copy_b(copy_b), .copy_c(copy_c));
bind tmr_group fault_tmr_tap #(.WIDTH(WIDTH), .COPY(1)) fault_tap_b (
    .clk(clk), .rst(rst), .load(take[1]), .copy_a(copy_a), .copy_b(copy_b), .copy_c(copy_c));
bind tmr_group fault_tmr_tap #(.WIDTH(WIDTH), .COPY(2)) fault_tap_c (
    .clk(clk), .rst(rst), .load(take[2]), .copy_a(copy_a), .copy_b(copy_b), .copy_c(copy_c));
bind tmr_group fault_load_tap #(.LOAD_STAGE(LOAD_STAGE)) fault_load (.clk(clk));
bind cdc_sync_voted fault_tmr_tap #(.WIDTH(WIDTH), .COPY(0)) fault_tap_a (
    .clk(src_clk), .rst(src_rst), .load(1'b1), .copy_a(launch_a), .copy_b(launch_b), .copy_c(launch_c));
bind cdc_sync_voted fault_tmr_tap #(.WIDTH(WIDTH), .COPY(1)) fault_tap_b (
    .clk(src_clk), .rst(src_rst), .load(1'b1), .copy_a(launch_a), .copy_b(launch_b), .copy_c(launch_c));
bind cdc_sync_voted fault_tmr_tap #(.WIDTH(WIDTH), .COPY(2)) fault_tap_c (
    .clk(src_clk), .rst(src_rst), .load(1'b1), .copy_a(launch_a), .copy_b(launch_b), .copy_c(launch_c));
bind capture_settings_copy fault_deskew_tap fault_tap (.clk(clk), .rst(rst));
bind pfb_tap_ram fault_tap_ram_tap fault_tap (.clk(clk));
bind pfb_delay_ram fault_delay_ram_tap #(.WIDTH(WIDTH)) fault_tap (.clk(clk));
bind fft_delay fault_fft_line_tap #(.DEPTH(DEPTH), .PARTS(PARTS), .EBR(EBR)) fault_tap (.clk(clk));
bind fft_delay fault_count_tap #(.DEPTH(DEPTH), .EBR(EBR)) fault_tap_count (.clk(clk));
bind cdc_handshake fault_handshake_tap #(.WIDTH(WIDTH), .CHECK(CHECK)) fault_tap (.request(request), .strobe(dst_strobe));
bind fft_twiddle_rom fault_twiddle_tap #(.K(K)) fault_tap (.clk(clk));
bind cdc_async_fifo fault_fifo_tap #(.WIDTH(WIDTH), .ADDR(ADDR)) fault_tap (.clk(wr_clk));
bind cdc_async_fifo fault_pointer_tap #(.ADDR(ADDR)) fault_tap_pointer (.wr_clk(wr_clk), .rd_clk(rd_clk));
bind packet_fifo fault_packet_pointer_tap #(.ADDR(ADDR)) fault_tap_pointer (.wr_clk(wr_clk), .rd_clk(rd_clk));
bind fft_twiddle fault_slot_tap #(.K(K)) fault_tap_slot (.clk(clk));
bind dsp72_ram fault_bank_tap #(.WIDTH(WIDTH), .ADDR(ADDR)) fault_tap (.clk(clk));
