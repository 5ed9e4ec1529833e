// Transaction-level reference model of the TDISP engine, used as the scoreboard
`timescale 1ns/1ps

typedef bit [7:0] octet_t;

typedef struct {
    bit         kind;
    bit [63:0]  addr;
    bit [15:0]  rid;
    bit [255:0] data;
    bit [31:0]  strb;
} host_write_t;

class tdisp_ref;

    // register file
    bit        check_en;
    bit        resp_en;
    bit [15:0] rid_first;
    bit [63:0] bar_base;
    bit [4:0]  bar_shift;
    bit [11:0] cfg_window;
    bit [19:0] mmio_window;
    bit [31:0] lock_mask [16];
    bit [31:0] func_map [64];

    // error status and capture
    bit        err_flagged;
    bit        err_request;
    bit [15:0] err_count;
    bit [31:0] err_info;
    bit [63:0] err_addr;

    // interfaces
    bit [1:0]   state [64];
    bit [31:0]  live [64][16];
    bit [31:0]  shadow [64][16];
    bit [255:0] nonce [64];
    bit [63:0]  report_offset [64];
    bit         report_flag [64];

    // entropy words accepted since the last nonce was taken
    bit [63:0] rng_words [$];

    // last request's answer
    octet_t response [$];
    int     error_code;

    // decode of the last write
    bit decoded;
    int function_index;
    int iface;
    int block;

    function new();
        reset_core();
    endfunction

    function void reset_core();
        check_en = 1;
        resp_en = 1;
        rid_first = 0;
        bar_base = 0;
        bar_shift = 12;
        cfg_window = 0;
        mmio_window = 0;
        foreach (lock_mask[d]) lock_mask[d] = 32'hFFFF_FFFF;
        foreach (func_map[f]) func_map[f] = 0;
        err_flagged = 0;
        err_request = 0;
        err_count = 0;
        err_info = 0;
        err_addr = 0;
        for (int i = 0; i < 64; i++) begin
            state[i] = 0;
            report_offset[i] = 0;
            report_flag[i] = 0;
            for (int d = 0; d < 16; d++) begin
                live[i][d] = 0;
                shadow[i][d] = 0;
            end
        end
        rng_words.delete();
    endfunction

    function void copy_from(tdisp_ref other);
        check_en = other.check_en;
        resp_en = other.resp_en;
        rid_first = other.rid_first;
        bar_base = other.bar_base;
        bar_shift = other.bar_shift;
        cfg_window = other.cfg_window;
        mmio_window = other.mmio_window;
        lock_mask = other.lock_mask;
        func_map = other.func_map;
        err_flagged = other.err_flagged;
        err_request = other.err_request;
        err_count = other.err_count;
        err_info = other.err_info;
        err_addr = other.err_addr;
        state = other.state;
        live = other.live;
        shadow = other.shadow;
        nonce = other.nonce;
        report_offset = other.report_offset;
        report_flag = other.report_flag;
        rng_words = other.rng_words;
    endfunction

    function bit locked(int i);
        return state[i] == 1 || state[i] == 2;
    endfunction

    function bit any_locked();
        for (int i = 0; i < 64; i++) begin
            if (locked(i)) return 1;
        end
        return 0;
    endfunction

    // Host write decode

    function bit lockable(host_write_t w);
        bit match;
        int n;
        bit [63:0] high_addr;
        bit [63:0] high_base;
        bit [63:0] offset_mask;
        int f;

        decoded = 0;
        match = 0;
        function_index = -1;
        iface = 0;
        block = w.kind;
        if (w.kind == 0) begin
            f = int'(w.addr[31:16]) - int'(rid_first);
            if (f >= 0 && f < 64) begin
                decoded = 1;
                function_index = f;
            end
            match = w.addr[11:5] == cfg_window[11:5];
        end else begin
            n = bar_shift;
            high_addr = w.addr >> (n + 6);
            high_base = bar_base >> (n + 6);
            if (high_addr == high_base) begin
                decoded = 1;
                function_index = int'((w.addr >> n) & 64'h3F);
            end
            offset_mask = (64'd1 << n) - 1;
            match = ((w.addr & offset_mask) >> 5) == ((64'(mmio_window) & offset_mask) >> 5);
        end
        if (!decoded) return 0;
        iface = func_map[function_index][5:0];
        return check_en && func_map[function_index][31] && match && w.strb != 0;
    endfunction

    // Verdict of one write in stream order (0 unchecked, 1 clean, 2 flagged)
    function int write(host_write_t w);
        bit checked;
        bit flagged;
        int dword;
        bit [7:0] care;
        bit [7:0] image;
        bit [7:0] value;

        if (!lockable(w)) return 0;
        checked = locked(iface);
        flagged = 0;
        for (int b = 0; b < 32; b++) begin
            if (w.strb[b]) begin
                dword = block * 8 + b / 4;
                value = w.data[8 * b +: 8];
                if (checked) begin
                    care = lock_mask[dword][8 * (b % 4) +: 8];
                    image = shadow[iface][dword][8 * (b % 4) +: 8];
                    if (((image ^ value) & care) != 0) flagged = 1;
                end
                live[iface][dword][8 * (b % 4) +: 8] = value;
            end
        end
        if (flagged) begin
            state[iface] = 3;
            if (!err_flagged) begin
                err_info = {w.rid, 7'd0, w.kind, 2'd0, 6'(iface)};
                err_addr = w.addr;
            end
            err_flagged = 1;
            if (err_count != 16'hFFFF) err_count = err_count + 1;
        end
        if (!checked) return 0;
        return flagged ? 2 : 1;
    endfunction

    // Register file

    function bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strb);
        bit [31:0] result;
        for (int b = 0; b < 4; b++) begin
            result[8 * b +: 8] = strb[b] ? data[8 * b +: 8] : old_value[8 * b +: 8];
        end
        return result;
    endfunction

    function bit [31:0] read_value(bit [11:0] byte_addr, output bit slverr);
        bit [31:0] value;
        bit [11:0] addr;
        addr = {byte_addr[11:2], 2'b00};
        slverr = 0;
        value = 0;
        if (addr >= 12'h100 && addr <= 12'h1FC && addr[1:0] == 0) begin
            value = func_map[(addr - 12'h100) >> 2];
        end else if (addr >= 12'h040 && addr <= 12'h07C && addr[1:0] == 0) begin
            value = lock_mask[(addr - 12'h040) >> 2];
        end else if (addr >= 12'h080 && addr <= 12'h08C && addr[1:0] == 0) begin
            for (int j = 0; j < 16; j++) begin
                value[2 * j +: 2] = state[16 * ((addr - 12'h080) >> 2) + j];
            end
        end else begin
            case (addr)
                12'h000: value = 32'h5444_0100;
                12'h004: value = {30'd0, resp_en, check_en};
                12'h008: value = {30'd0, err_request, err_flagged};
                12'h00C: value = {16'd0, err_count};
                12'h010: value = err_info;
                12'h014: value = err_addr[31:0];
                12'h018: value = err_addr[63:32];
                12'h020: value = {16'd0, rid_first};
                12'h024: value = {bar_base[31:12], 12'd0};
                12'h028: value = bar_base[63:32];
                12'h02C: value = {27'd0, bar_shift};
                12'h030: value = {20'd0, cfg_window[11:5], 5'd0};
                12'h034: value = {12'd0, mmio_window[19:5], 5'd0};
                default: slverr = 1;
            endcase
        end
        return value;
    endfunction

    // Returns 1 for SLVERR
    function bit reg_write(bit [11:0] byte_addr, bit [31:0] data, bit [3:0] strb);
        bit [31:0] old_value;
        bit [31:0] new_value;
        bit [11:0] addr;
        bit slverr;
        bit held;

        addr = {byte_addr[11:2], 2'b00};
        old_value = read_value(addr, slverr);
        if (slverr) return 1;
        new_value = merge(old_value, data, strb);
        held = any_locked();
        if (addr >= 12'h100 && addr <= 12'h1FC) begin
            new_value = new_value & 32'h8000_003F;
            if (new_value != old_value) begin
                if (old_value[31] && locked(old_value[5:0])) return 1;
                if (new_value[31] && locked(new_value[5:0])) return 1;
            end
            func_map[(addr - 12'h100) >> 2] = new_value;
            return 0;
        end
        if (addr >= 12'h040 && addr <= 12'h07C) begin
            if (held) return 1;
            lock_mask[(addr - 12'h040) >> 2] = new_value;
            return 0;
        end
        case (addr)
            12'h004: begin
                if (held) return 1;
                check_en = new_value[0];
                resp_en = new_value[1];
            end
            12'h008: begin
                for (int b = 0; b < 4; b++) begin
                    if (strb[b]) new_value[8 * b +: 8] = data[8 * b +: 8];
                    else new_value[8 * b +: 8] = 0;
                end
                if (new_value[0]) begin
                    err_flagged = 0;
                    err_count = 0;
                end
                if (new_value[1]) err_request = 0;
            end
            12'h020: begin
                if (held) return 1;
                rid_first = new_value[15:0];
            end
            12'h024: begin
                if (held) return 1;
                bar_base[31:12] = new_value[31:12];
            end
            12'h028: begin
                if (held) return 1;
                bar_base[63:32] = new_value;
            end
            12'h02C: begin
                if (held) return 1;
                if (new_value[31:5] != 0 || new_value[4:0] < 12 || new_value[4:0] > 20) return 1;
                bar_shift = new_value[4:0];
            end
            12'h030: begin
                if (held) return 1;
                cfg_window[11:5] = new_value[11:5];
            end
            12'h034: begin
                if (held) return 1;
                mmio_window[19:5] = new_value[19:5];
            end
            default: return 1;
        endcase
        return 0;
    endfunction

    // Responder

    function int get16(octet_t message[$], int at);
        if (message.size() < at + 2) return 0;
        return int'(message[at]) | (int'(message[at + 1]) << 8);
    endfunction

    function void put(int at, bit [63:0] value, int bytes);
        for (int b = 0; b < bytes; b++) begin
            response[at + b] = value[8 * b +: 8];
        end
    endfunction

    function void answer(octet_t message[$], octet_t code, int length);
        response.delete();
        for (int b = 0; b < length; b++) response.push_back(8'h00);
        response[0] = message.size() > 0 ? message[0] : 8'h00;
        response[1] = 8'h7E;
        put(4, 64'h0003, 2);
        response[6] = 8'h02;
        put(7, 64'h0001, 2);
        put(9, 64'(length - 11), 2);
        response[11] = 8'h01;
        response[12] = 8'h10;
        response[13] = code;
        for (int b = 16; b < 28; b++) begin
            if (b < message.size() && b < 64) response[b] = message[b];
        end
    endfunction

    function void fail_with(octet_t message[$], int code);
        error_code = code;
        answer(message, 8'h7F, 36);
        put(28, 64'(code), 4);
        err_request = 1;
    endfunction

    function int expected_length(octet_t code);
        case (code)
            8'h81: return 28;
            8'h82: return 32;
            8'h83: return 48;
            8'h84: return 32;
            8'h85: return 28;
            8'h86: return 60;
            8'h87: return 28;
            default: return -1;
        endcase
    endfunction

    function octet_t report_byte(int f, int i, int at);
        bit [63:0] first_page;
        bit [31:0] pages;
        bit [15:0] info;
        int d;
        info = 16'h0002 | 16'(report_flag[i]);
        first_page = (bar_base + (64'(f) << bar_shift) + report_offset[i]) >> 12;
        pages = 32'd1 << (bar_shift - 12);
        if (at < 2) return info[8 * at +: 8];
        if (at == 12) return 8'h01;
        if (at >= 16 && at < 24) return first_page[8 * (at - 16) +: 8];
        if (at >= 24 && at < 28) return pages[8 * (at - 24) +: 8];
        if (at == 32) return 8'd64;
        if (at >= 36 && at < 100) begin
            d = (at - 36) / 4;
            return shadow[i][d][8 * ((at - 36) % 4) +: 8];
        end
        return 8'h00;
    endfunction

    // Answer one request at its point in the stream. pool_full is the nonce
    // pool as the request found it, busy asks for the report's BUSY answer,
    // and bad_keep marks a request whose beats broke the keep format.
    function void request(octet_t message[$], bit pool_full, bit busy, bit bad_keep = 0);
        int length;
        octet_t code;
        bit [31:0] function_id;
        int f;
        int i;
        int flags;
        int offset;
        int portion;
        int remainder;
        bit [255:0] given;

        error_code = 0;
        length = message.size();
        code = length > 13 ? message[13] : 8'h00;

        if (!resp_en) begin
            fail_with(message, 'h05);
            return;
        end
        if (bad_keep || length < 28 || message[1] != 8'hFE || get16(message, 4) != 'h0003 ||
            message[6] != 8'h02 || get16(message, 7) != 'h0001 ||
            get16(message, 9) != length - 11 || message[11] != 8'h01) begin
            fail_with(message, 'h01);
            return;
        end
        if (message[12] != 8'h10) begin
            fail_with(message, 'h41);
            return;
        end
        if (expected_length(code) < 0) begin
            fail_with(message, 'h07);
            return;
        end
        if (length != expected_length(code)) begin
            fail_with(message, 'h01);
            return;
        end
        function_id = {message[19], message[18], message[17], message[16]};
        f = int'(function_id[15:0]) - int'(rid_first);
        if (function_id[31:16] != 0 || f < 0 || f >= 64 || !func_map[f][31]) begin
            fail_with(message, 'h101);
            return;
        end
        i = func_map[f][5:0];

        case (code)
            8'h81: begin
                answer(message, 8'h01, 30);
                response[28] = 8'h01;
                response[29] = 8'h10;
            end
            8'h82: begin
                answer(message, 8'h02, 56);
                response[32] = 8'hFE;
                response[48] = 8'h01;
                response[53] = 8'd52;
                response[54] = 8'd1;
                response[55] = 8'd1;
            end
            8'h83: begin
                flags = get16(message, 28);
                if (state[i] != 0) fail_with(message, 'h04);
                else if ((flags & 'hFFFE) != 0) fail_with(message, 'h07);
                else if (!pool_full || rng_words.size() < 4) fail_with(message, 'h103);
                else begin
                    state[i] = 1;
                    shadow[i] = live[i];
                    for (int b = 0; b < 8; b++) report_offset[i][8 * b +: 8] = message[32 + b];
                    report_flag[i] = flags[0];
                    for (int w = 0; w < 4; w++) begin
                        nonce[i][64 * w +: 64] = rng_words.pop_front();
                    end
                    answer(message, 8'h03, 60);
                    for (int b = 0; b < 32; b++) response[28 + b] = nonce[i][8 * b +: 8];
                end
            end
            8'h84: begin
                offset = get16(message, 28);
                if (!locked(i)) fail_with(message, 'h04);
                else if (offset >= 100) fail_with(message, 'h01);
                else if (busy) fail_with(message, 'h03);
                else begin
                    portion = get16(message, 30);
                    if (portion > 100 - offset) portion = 100 - offset;
                    remainder = 100 - offset - portion;
                    answer(message, 8'h04, 32 + portion);
                    put(28, 64'(portion), 2);
                    put(30, 64'(remainder), 2);
                    for (int b = 0; b < portion; b++) response[32 + b] = report_byte(f, i, offset + b);
                end
            end
            8'h85: begin
                answer(message, 8'h05, 29);
                response[28] = 8'(state[i]);
            end
            8'h86: begin
                for (int b = 0; b < 32; b++) given[8 * b +: 8] = message[28 + b];
                if (state[i] != 1) fail_with(message, 'h04);
                else if (given != nonce[i]) fail_with(message, 'h102);
                else begin
                    state[i] = 2;
                    answer(message, 8'h06, 28);
                end
            end
            8'h87: begin
                state[i] = 0;
                answer(message, 8'h07, 28);
            end
            default: fail_with(message, 'h07);
        endcase
    endfunction

endclass
