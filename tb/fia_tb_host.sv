// ============================================================================
// fia_tb_host.sv : traffic manager model on the host links
// ============================================================================
`timescale 1ns/1ps

module fia_tb_host (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         sync_in,
    output logic         host_clk,
    output logic         host_in_valid,
    output logic [511:0] host_in_data,
    input  logic         host_in_ready,
    input  logic         host_out_valid,
    input  logic [511:0] host_out_data,
    output logic         host_out_ready,
    input  logic         host_credit_valid,
    input  logic [4:0]   host_credit_dest,
    input  logic [4:0]   host_credit_count,
    input  logic         host_phase
);

    import fia_ref_pkg::*;
    import fia_tb_fabric_pkg::*;

    typedef struct packed {
        logic         phase;
        logic         in_ready;
        logic         out_valid;
        logic [511:0] out_data;
        logic         credit_valid;
        logic [4:0]   credit_dest;
        logic [4:0]   credit_count;
    } outputs_t;

    typedef struct {
        logic [1:0]  op;
        logic [7:0]  tag;
        logic [15:0] address;
        logic [31:0] write_data;
    } request_t;

    // ------------------------------------------------------------------------
    // Divider and phase
    // ------------------------------------------------------------------------
    bit          sync_sampled   = 1'b0;
    longint      sync_edge      = -1;
    bit          first_sync     = 1'b0;
    int          parity         = -1;
    int          expected_parity = -1;
    longint      grace_until    = 0;
    bit          host_edge_next = 1'b0;
    bit          phase_started  = 1'b0;
    longint      reset_edge     = 0;
    longint      host_cycles    = 0;
    longint      first_ready    = -1;
    outputs_t    previous       = '0;

    // ------------------------------------------------------------------------
    // Traffic state
    // ------------------------------------------------------------------------
    int          credit [PEERS];
    bit          dest_on [PEERS];
    int          budget [PEERS];
    cell_t       raw_cells [$];
    bit          traffic        = 1'b0;
    int          dest_pointer   = 0;
    int          ready_percent  = 100;
    int          offer_percent  = 100;
    bit          offer_valid    = 1'b0;
    cell_t       offer          = '0;
    request_t    requests [$];
    request_t    asked [$];
    logic [7:0]  next_tag       = 8'd1;
    logic [1:0]  answer_status [256];
    logic [31:0] answer_data [256];
    bit          answer_ready [256];
    logic [4:0]  source_id      = 5'd0;
    bit          check_release  = 1'b0;
    int          release_budget = 100;

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------
    longint      data_in        = 0;
    longint      data_out       = 0;
    longint      control_in     = 0;
    longint      control_out    = 0;
    longint      credits_returned [PEERS];
    longint      bad_type_in    = 0;
    bit          measuring      = 1'b0;
    longint      measured_cycles = 0;
    longint      measured_in    = 0;
    longint      measured_out   = 0;
    longint      measured_empty = 0;
    longint      measured_held  = 0;
    longint      last_accept    = 0;
    longint      first_accept   = -1;

    initial begin
        host_clk       = 1'b0;
        host_in_valid  = 1'b0;
        host_in_data   = '0;
        host_out_ready = 1'b0;
        for (int peer = 0; peer < PEERS; peer++) begin
            credit[peer]           = WINDOW;
            dest_on[peer]          = 1'b0;
            budget[peer]           = -1;
            credits_returned[peer] = 0;
        end
        for (int tag = 0; tag < 256; tag++) begin
            answer_status[tag] = '0;
            answer_data[tag]   = '0;
            answer_ready[tag]  = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        sync_sampled <= sync_in;
        host_clk     <= host_edge_next;
    end

    function automatic bit is_host_edge(longint edge_index);
        if (parity < 0 || sync_edge < 0) begin
            return 1'b0;
        end
        return ((edge_index - sync_edge - parity) % 2) == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Every core cycle, half a cycle after the edge
    // ------------------------------------------------------------------------
    always @(negedge core_clk) begin
        outputs_t current;
        longint   edge_index;
        bit       changed;

        edge_index = fabric.now;
        current.phase        = host_phase;
        current.in_ready     = host_in_ready;
        current.out_valid    = host_out_valid;
        current.out_data     = host_out_data;
        current.credit_valid = host_credit_valid;
        current.credit_dest  = host_credit_dest;
        current.credit_count = host_credit_count;

        if (sync_sampled && rst_n) begin
            first_sync  = sync_edge < 0;
            sync_edge   = edge_index;
            grace_until = edge_index + 16;
            if (expected_parity >= 0) begin
                parity = expected_parity;
            end
        end

        // No port is ready while its logic is in reset
        if (!rst_n || sync_edge < 0 || (first_sync && edge_index < sync_edge + 4)) begin
            if (edge_index > reset_edge + 1
                && (current.in_ready || current.out_valid || current.credit_valid)) begin
                fabric.fail($sformatf("host port active in reset: ready %0b out_valid %0b credit_valid %0b",
                                      current.in_ready, current.out_valid, current.credit_valid));
            end
        end

        // Outputs change only on host_clk edges
        changed = current != previous;
        if (changed && rst_n && sync_edge >= 0 && edge_index > reset_edge + 1) begin
            if (parity < 0) begin
                parity          = int'((edge_index - sync_edge) % 2);
                expected_parity = parity;
            end
            else if (!is_host_edge(edge_index) && edge_index > grace_until) begin
                fabric.fail("host output changed between host_clk edges");
            end
        end

        if (rst_n && is_host_edge(edge_index)) begin
            host_edge(current, edge_index);
        end

        previous       = current;
        host_edge_next = rst_n && is_host_edge(edge_index + 1);
    end

    // ------------------------------------------------------------------------
    // One host_clk edge: transfers decided by the values before it
    // ------------------------------------------------------------------------
    function automatic void host_edge(outputs_t current, longint edge_index);
        bit accepted;
        host_cycles++;

        if (current.in_ready && first_ready < 0) begin
            first_ready = edge_index;
        end

        // host_phase toggles every cycle once the logic is out of reset
        if (phase_started) begin
            if (current.phase == previous.phase && edge_index > grace_until) begin
                fabric.fail("host_phase did not toggle on a host_clk edge");
            end
        end
        else if (current.phase) begin
            phase_started = 1'b1;
        end

        accepted = host_in_valid && previous.in_ready;
        if (accepted) begin
            take_offer(edge_index);
        end
        if (previous.out_valid && host_out_ready) begin
            receive(previous.out_data);
        end
        if (previous.credit_valid) begin
            credit_return(previous.credit_dest, previous.credit_count);
        end

        // One release per host_clk cycle while a head waits
        if (check_release && host_out_ready && !previous.out_valid) begin
            longint oldest;
            oldest = fabric.oldest_head();
            if (oldest >= 0 && edge_index - oldest > release_budget) begin
                fabric.fail($sformatf("no cell released while a head has waited %0d ns",
                                      edge_index - oldest));
            end
        end

        if (measuring) begin
            measured_cycles++;
            measured_empty += !host_in_valid;
            measured_held  += host_in_valid && !previous.in_ready;
        end

        if (accepted) begin
            offer_valid = 1'b0;
        end
        if (!offer_valid) begin
            choose_offer();
        end
        host_in_valid  = offer_valid;
        host_in_data   = offer;
        host_out_ready = ready_percent >= 100 || int'($urandom_range(99)) < ready_percent;
    endfunction

    function automatic void choose_offer();
        if (requests.size() > 0) begin
            request_t request;
            request = requests[0];
            offer = control_request(request.op, request.tag, request.address, request.write_data);
            offer[511:128] = {12{$urandom()}};
            offer_valid = 1'b1;
            return;
        end
        if (raw_cells.size() > 0) begin
            offer       = raw_cells.pop_front();
            offer_valid = 1'b1;
            return;
        end
        if (!traffic) begin
            return;
        end
        if (offer_percent < 100 && int'($urandom_range(99)) >= offer_percent) begin
            return;
        end
        for (int step = 0; step < PEERS; step++) begin
            int dest;
            dest = (dest_pointer + step) % PEERS;
            if (dest_on[dest] && credit[dest] > 0 && budget[dest] != 0) begin
                offer = data_offer(5'(dest));
                credit[dest]--;
                if (budget[dest] > 0) begin
                    budget[dest]--;
                end
                dest_pointer = (dest + 1) % PEERS;
                offer_valid  = 1'b1;
                return;
            end
        end
    endfunction

    function automatic cell_t data_offer(logic [4:0] dest);
        cell_t cell_data;
        for (int part = 0; part < 16; part++) begin
            cell_data[32*part +: 32] = $urandom();
        end
        cell_data[63:61] = TYPE_DATA;
        cell_data[60:56] = dest;
        return cell_data;
    endfunction

    function automatic void take_offer(longint edge_index);
        last_accept = edge_index;
        if (first_accept < 0) begin
            first_accept = edge_index;
        end
        case (offer[63:61])
            TYPE_CONTROL: begin
                asked.push_back(requests.pop_front());
                control_in++;
            end
            TYPE_DATA: begin
                fabric.accepted(offer);
                data_in++;
                if (measuring) begin
                    measured_in++;
                end
            end
            default: bad_type_in++;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------
    function automatic void receive(cell_t cell_data);
        if (fabric.trace) begin
            $display("%0d: host_out type %0d src %0d seq %0d word1 %016h", fabric.now, cell_data[63:61],
                     cell_data[55:51], cell_data[50:42], cell_data[127:64]);
        end
        if (cell_data[63:61] == TYPE_DATA) begin
            fabric.released(cell_data);
            data_out++;
            if (measuring) begin
                measured_out++;
            end
            return;
        end
        if (cell_data[63:61] != TYPE_CONTROL) begin
            fabric.fail($sformatf("host_out cell of type %0d", cell_data[63:61]));
        end
        answer(cell_data);
    endfunction

    function automatic void answer(cell_t cell_data);
        request_t request;
        bit       source_ok;
        if (asked.size() == 0) begin
            fabric.fail("control answer without a request");
        end
        request = asked.pop_front();

        // A write to SOURCE_ID may be answered with the old or the new number
        source_ok = cell_data[55:51] == source_id;
        if (request.op == 2'd1 && request.address == 16'h0004) begin
            source_ok |= cell_data[55:51] == request.write_data[4:0];
            source_id  = request.write_data[4:0];
        end
        if (cell_data[63:61] != TYPE_CONTROL || cell_data[60:56] != 0 || cell_data[50:0] != 0 || !source_ok
            || cell_data[65:64] != request.op || cell_data[79:72] != request.tag || cell_data[95:80] != request.address
            || cell_data[71:68] != 0 || cell_data[511:128] != 0) begin
            fabric.fail($sformatf("control answer 0x%032h to op %0d tag %0d address 0x%04h, source %0d",
                                  cell_data[127:0], request.op, request.tag, request.address, source_id));
        end
        answer_status[request.tag] = cell_data[67:66];
        answer_data[request.tag]   = cell_data[127:96];
        answer_ready[request.tag]  = 1'b1;
        control_out++;
    endfunction

    function automatic void credit_return(logic [4:0] dest, logic [4:0] count);
        if (count == 0 || count > WINDOW) begin
            fabric.fail($sformatf("host_credit_count %0d for destination %0d", count, dest));
        end
        credit[dest] += count;
        credits_returned[dest] += count;
        if (fabric.trace) begin
            $display("%0d: host_credit destination %0d count %0d", fabric.now, dest, count);
        end
        if (credit[dest] > WINDOW) begin
            fabric.fail($sformatf("destination %0d credits returned beyond the %0d sent", dest, WINDOW));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Controls
    // ------------------------------------------------------------------------
    function automatic logic [7:0] post(logic [1:0] op, logic [15:0] address, logic [31:0] write_data);
        request_t request;
        request.op         = op;
        request.tag        = next_tag;
        request.address    = address;
        request.write_data = write_data;
        answer_ready[next_tag] = 1'b0;
        requests.push_back(request);
        next_tag = next_tag + 8'd1;
        return request.tag;
    endfunction

    task automatic collect(logic [7:0] tag, output logic [1:0] status, output logic [31:0] read_data);
        longint start;
        start = fabric.now;
        while (!answer_ready[tag]) begin
            @(negedge core_clk);
            if (fabric.now - start > 20000) begin
                fabric.fail($sformatf("control request tag %0d never answered", tag));
            end
        end
        status    = answer_status[tag];
        read_data = answer_data[tag];
    endtask

    task automatic access(logic [1:0] op, logic [15:0] address, logic [31:0] write_data,
                          output logic [1:0] status, output logic [31:0] read_data);
        collect(post(op, address, write_data), status, read_data);
    endtask

    function automatic void reset_state(longint edge_index);
        reset_edge    = edge_index;
        sync_edge     = -1;
        phase_started = 1'b0;
        offer_valid   = 1'b0;
        host_in_valid = 1'b0;
        host_out_ready = 1'b0;
        first_ready   = -1;
        first_accept  = -1;
        traffic       = 1'b0;
        source_id     = 5'd0;
        requests.delete();
        asked.delete();
        for (int peer = 0; peer < PEERS; peer++) begin
            credit[peer] = WINDOW;
        end
    endfunction

    function automatic bit credits_home();
        for (int peer = 0; peer < PEERS; peer++) begin
            if (credit[peer] != WINDOW) begin
                return 1'b0;
            end
        end
        return offer_valid ? offer[63:61] != TYPE_DATA : 1'b1;
    endfunction

endmodule
