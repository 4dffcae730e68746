package pmu_ref_pkg;

  localparam int NUM_PMUS = 8;
  localparam int NUM_BANKS = 16;
  localparam int NUM_WORDS = 4096;
  localparam int MAX_BUFFERS = 4;
  localparam int MAX_PENDING = 15;
  localparam bit [31:0] ID_VALUE = {8'd1, 8'd12, 8'd16, 8'd8};

  // AHB RESPONSES
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_EITHER = 2;

  // BUFFER STATES
  localparam int FREE = 0;
  localparam int WRITING = 1;
  localparam int WRITTEN = 2;
  localparam int FULL = 3;
  localparam int READING = 4;
  localparam int READ = 5;

  // ERROR CODES
  localparam int ERROR_DONE_OVERFLOW = 1;
  localparam int ERROR_RELEASE_EMPTY = 2;

  // CLUSTER REGISTERS
  localparam int REG_ID = 'h000;
  localparam int REG_WR_ROUTE0 = 'h004;
  localparam int REG_WR_ROUTE1 = 'h008;
  localparam int REG_RD_ROUTE0 = 'h00C;
  localparam int REG_RD_ROUTE1 = 'h010;
  localparam int REG_HALT = 'h020;
  localparam int REG_SNAPSHOT = 'h024;
  localparam int REG_ERRORS = 'h028;

  // PMU REGISTERS
  localparam int PMU_CTRL = 'h00;
  localparam int PMU_BUFFER = 'h04;
  localparam int PMU_WR_BASE = 'h08;
  localparam int PMU_WR_DIM0 = 'h0C;
  localparam int PMU_RD_BASE = 'h18;
  localparam int PMU_RD_DIM0 = 'h1C;
  localparam int PMU_STATE = 'h40;
  localparam int PMU_EV_WR = 'h54;
  localparam int PMU_EV_RD = 'h58;
  localparam int PMU_ERROR = 'h68;
  localparam int PMU_CHECK = 'h6C;
  localparam int PMU_SHADOW = 'h80;

  typedef bit [255:0] vector_t;

  function automatic bit [31:0] pmu_address(int pmu, int offset);
    return 32'h100 * (pmu + 1) + offset;
  endfunction

  // ADDRESS PATTERN
  class pattern;
    int base;
    int stride[3];
    int count[3];

    function new();
      base = 0;
      for (int d = 0; d < 3; d++) begin
        stride[d] = 0;
        count[d] = 1;
      end
    endfunction

    function void set(int base_value, int s0, int c0, int s1 = 0, int c1 = 1, int s2 = 0, int c2 = 1);
      base = base_value;
      stride[0] = s0;
      count[0] = c0;
      stride[1] = s1;
      count[1] = c1;
      stride[2] = s2;
      count[2] = c2;
    endfunction

    function void load(bit [31:0] base_reg, bit [31:0] dim0, bit [31:0] dim1, bit [31:0] dim2);
      bit [31:0] dims[3];
      dims[0] = dim0;
      dims[1] = dim1;
      dims[2] = dim2;
      base = int'(base_reg[11:0]);
      for (int d = 0; d < 3; d++) begin
        stride[d] = int'($signed(dims[d][11:0]));
        count[d] = int'(dims[d][27:16]);
      end
    endfunction

    function bit [31:0] base_word();
      bit [11:0] field = base[11:0];
      return {20'd0, field};
    endfunction

    function bit [31:0] dim_word(int d);
      bit [11:0] stride_field = stride[d][11:0];
      bit [11:0] count_field = count[d][11:0];
      return {4'd0, count_field, 4'd0, stride_field};
    endfunction

    function int vectors();
      return count[0] * count[1] * count[2];
    endfunction

    function void position(int index, output int i0, output int i1, output int i2);
      i0 = index % count[0];
      i1 = (index / count[0]) % count[1];
      i2 = index / (count[0] * count[1]);
    endfunction

    function int offset(int index, int lane);
      int i0;
      int i1;
      int i2;
      position(index, i0, i1, i2);
      return base + (8 * i0 + lane) * stride[0] + i1 * stride[1] + i2 * stride[2];
    endfunction

    // lowest and highest offset over every lane and vector; empty gives low > high
    function void range(output int low, output int high);
      int span;
      low = base;
      high = base;
      if (count[0] == 0 || count[1] == 0 || count[2] == 0) begin
        low = 1;
        high = 0;
        return;
      end
      span = (8 * count[0] - 1) * stride[0];
      if (span < 0) low += span;
      else high += span;
      for (int d = 1; d < 3; d++) begin
        span = (count[d] - 1) * stride[d];
        if (span < 0) low += span;
        else high += span;
      end
    endfunction

    function bit inside_buffer(int size);
      int low;
      int high;
      range(low, high);
      if (low > high) return 1;
      return low >= 0 && high <= size - 1;
    endfunction

    // largest number of lanes that share one bank
    function int conflict_ways(int index);
      int hits[NUM_BANKS];
      int ways;
      for (int b = 0; b < NUM_BANKS; b++) hits[b] = 0;
      for (int lane = 0; lane < 8; lane++) hits[offset(index, lane) & (NUM_BANKS - 1)]++;
      ways = 0;
      for (int b = 0; b < NUM_BANKS; b++) if (hits[b] > ways) ways = hits[b];
      return ways;
    endfunction
  endclass

  // ONE PMU
  class pmu_ref;
    int index;

    // configuration
    bit run;
    bit halt_input;
    bit [31:0] buffer_reg;
    bit [31:0] wr_base_reg;
    bit [31:0] wr_dim_reg[3];
    bit [31:0] rd_base_reg;
    bit [31:0] rd_dim_reg[3];
    bit [3:0] check;
    bit [3:0] check_mask;

    // buffer protocol
    bit drain_on_stop;           // the next stop comes while the read side is busy
    bit draining;
    int buffers;
    int size;
    pattern write_pattern;
    pattern read_pattern;
    int state[MAX_BUFFERS];
    bit write_active;
    bit read_active;
    int write_index;
    int read_index;
    int write_buffer;
    int read_buffer;
    int commit_buffer;
    int free_buffer;
    int write_passes;
    int read_passes;
    int pending_done;
    int pending_release;
    vector_t waiting[$];

    // scratchpad
    bit [31:0] memory[NUM_WORDS];
    bit known[NUM_WORDS];

    // status
    int unsigned ev_wr;
    int unsigned ev_rd;
    int unsigned replay_write;
    int unsigned replay_read;
    bit exact_replay;
    bit [1:0] error_flags;
    int error_code;
    bit error_event;
    bit [31:0] shadow[12];
    bit [31:0] shadow_mask[12];

    // outbound events since the last core reset
    int full_events;
    int free_events;

    function new(int pmu_index);
      index = pmu_index;
      write_pattern = new();
      read_pattern = new();
      forget();
      reset();
    endfunction

    function void forget();
      for (int a = 0; a < NUM_WORDS; a++) known[a] = 0;
    endfunction

    // core reset keeps the scratchpad
    function void reset();
      run = 0;
      halt_input = 0;
      buffer_reg = 0;
      wr_base_reg = 0;
      rd_base_reg = 0;
      for (int d = 0; d < 3; d++) begin
        wr_dim_reg[d] = 0;
        rd_dim_reg[d] = 0;
      end
      check = 0;
      check_mask = 4'hF;
      ev_wr = 0;
      ev_rd = 0;
      replay_write = 0;
      replay_read = 0;
      exact_replay = 1;
      error_flags = 0;
      error_code = 0;
      error_event = 0;
      for (int r = 0; r < 12; r++) begin
        shadow[r] = 0;
        shadow_mask[r] = 32'hFFFF_FFFF;
      end
      full_events = 0;
      free_events = 0;
      drain_on_stop = 0;
      draining = 0;
      clear_protocol();
    endfunction

    function void clear_protocol();
      for (int b = 0; b < MAX_BUFFERS; b++) state[b] = FREE;
      write_active = 0;
      read_active = 0;
      write_index = 0;
      read_index = 0;
      write_buffer = 0;
      read_buffer = 0;
      commit_buffer = 0;
      free_buffer = 0;
      write_passes = 0;
      read_passes = 0;
      pending_done = 0;
      pending_release = 0;
      waiting.delete();
    endfunction

    // COUNTS
    function int open_count();
      int n = 0;
      for (int b = 0; b < buffers; b++) if (state[b] == WRITING || state[b] == WRITTEN) n++;
      return n;
    endfunction

    function int full_count();
      int n = 0;
      for (int b = 0; b < buffers; b++) if (state[b] == FULL || state[b] == READING || state[b] == READ) n++;
      return n;
    endfunction

    function int unread_count();
      int n = 0;
      for (int b = 0; b < buffers; b++) if (state[b] == FULL) n++;
      return n;
    endfunction

    // START CHECK
    function bit [3:0] start_check(output bit [3:0] mask);
      int s;
      int b;
      bit zero_write;
      bit zero_read;
      bit [3:0] cause;
      s = int'(buffer_reg[12:0]);
      b = int'(buffer_reg[17:16]) + 1;
      write_pattern.load(wr_base_reg, wr_dim_reg[0], wr_dim_reg[1], wr_dim_reg[2]);
      read_pattern.load(rd_base_reg, rd_dim_reg[0], rd_dim_reg[1], rd_dim_reg[2]);
      zero_write = write_pattern.vectors() == 0;
      zero_read = read_pattern.vectors() == 0;
      cause = 0;
      mask = 4'hF;
      cause[0] = s == 0 || s % 32 != 0 || b * s > NUM_WORDS;
      cause[1] = zero_write || zero_read;
      cause[2] = !write_pattern.inside_buffer(s);
      cause[3] = !read_pattern.inside_buffer(s);
      // the range check has no defined answer against an illegal size or an empty pattern
      if (cause[0]) mask[3:2] = 2'b00;
      if (zero_write) mask[2] = 0;
      if (zero_read) mask[3] = 0;
      return cause;
    endfunction

    function int start();
      bit [3:0] mask;
      bit [3:0] cause;
      if (run) return RESP_OKAY;
      cause = start_check(mask);
      if (cause != 0) begin
        check = cause;
        check_mask = mask;
        return RESP_ERROR;
      end
      run = 1;
      draining = 0;
      size = int'(buffer_reg[12:0]);
      buffers = int'(buffer_reg[17:16]) + 1;
      ev_wr = 0;
      ev_rd = 0;
      replay_write = 0;
      replay_read = 0;
      clear_protocol();
      service();
      return RESP_OKAY;
    endfunction

    // a draining read side goes on delivering the vectors issued before the stop
    function void stop();
      int keep_state[MAX_BUFFERS];
      bit keep_active;
      int keep_index;
      int keep_buffer;
      run = 0;
      keep_state = state;
      keep_active = read_active;
      keep_index = read_index;
      keep_buffer = read_buffer;
      clear_protocol();
      draining = drain_on_stop;
      drain_on_stop = 0;
      if (draining) begin
        state = keep_state;
        read_active = keep_active;
        read_index = keep_index;
        read_buffer = keep_buffer;
      end
    endfunction

    // BUFFER PROTOCOL
    function void raise_error(int code);
      if (error_flags == 0) error_code = code;
      error_flags[code - 1] = 1;
      error_event = 1;
    endfunction

    function void write_vector(vector_t data);
      int address;
      for (int lane = 0; lane < 8; lane++) begin
        address = write_buffer * size + write_pattern.offset(write_index, lane);
        memory[address] = data[32 * lane +: 32];
        known[address] = 1;
      end
      replay_write += write_pattern.conflict_ways(write_index) - 1;
      ev_wr++;
      write_index++;
      if (write_index == write_pattern.vectors()) begin
        state[write_buffer] = WRITTEN;
        write_active = 0;
        write_index = 0;
        write_buffer = (write_buffer + 1) % buffers;
        write_passes++;
      end
    endfunction

    function void service();
      bit progress;
      if (!run) return;
      progress = 1;
      while (progress) begin
        progress = 0;
        if (!write_active && full_count() + open_count() < buffers) begin
          state[write_buffer] = WRITING;
          write_active = 1;
          write_index = 0;
          progress = 1;
        end
        if (write_active && waiting.size() > 0) begin
          write_vector(waiting.pop_front());
          progress = 1;
        end
        if (pending_done > 0 && state[commit_buffer] == WRITTEN) begin
          state[commit_buffer] = FULL;
          commit_buffer = (commit_buffer + 1) % buffers;
          pending_done--;
          full_events++;
          progress = 1;
        end
        if (!read_active && state[read_buffer] == FULL) begin
          state[read_buffer] = READING;
          read_active = 1;
          read_index = 0;
          progress = 1;
        end
        if (pending_release > 0 && state[free_buffer] == READ) begin
          state[free_buffer] = FREE;
          free_buffer = (free_buffer + 1) % buffers;
          pending_release--;
          free_events++;
          progress = 1;
        end
      end
    endfunction

    // a vector taken by the PMU's write side
    function void push_vector(vector_t data);
      if (!run) return;
      waiting.push_back(data);
      service();
    endfunction

    function void done();
      if (!run) return;
      service();
      if (pending_done == MAX_PENDING) raise_error(ERROR_DONE_OVERFLOW);
      else pending_done++;
      service();
    endfunction

    // judged against the full count after any commit of the same cycle
    function void release_token();
      if (!run) return;
      service();
      if (pending_release >= full_count()) raise_error(ERROR_RELEASE_EMPTY);
      else pending_release++;
      service();
    endfunction

    // next vector that the read side must deliver; 0 if none is due
    function bit next_read(output vector_t data, output vector_t mask, output bit last);
      int address;
      data = 0;
      mask = 0;
      last = 0;
      if (!(run || draining) || !read_active) return 0;
      for (int lane = 0; lane < 8; lane++) begin
        address = read_buffer * size + read_pattern.offset(read_index, lane);
        data[32 * lane +: 32] = memory[address];
        mask[32 * lane +: 32] = known[address] ? 32'hFFFF_FFFF : 32'h0;
      end
      replay_read += read_pattern.conflict_ways(read_index) - 1;
      ev_rd++;
      read_index++;
      if (read_index == read_pattern.vectors()) begin
        state[read_buffer] = READ;
        read_active = 0;
        read_index = 0;
        read_buffer = (read_buffer + 1) % buffers;
        read_passes++;
        last = 1;
        if (draining && state[read_buffer] == FULL) begin
          state[read_buffer] = READING;
          read_active = 1;
        end
      end
      service();
      return 1;
    endfunction

    // vectors that the read side still owes for passes already started
    function int owed_reads();
      if (!run || !read_active) return 0;
      return read_pattern.vectors() - read_index;
    endfunction

    // REGISTERS
    function bit [31:0] position_word(pattern p, int vector_index, bit high);
      int i0;
      int i1;
      int i2;
      bit [11:0] f0;
      bit [11:0] f1;
      bit [11:0] f2;
      p.position(vector_index, i0, i1, i2);
      f0 = i0[11:0];
      f1 = i1[11:0];
      f2 = i2[11:0];
      if (high) return {20'd0, f2};
      return {4'd0, f1, 4'd0, f0};
    endfunction

    // live status word at offset 0x40 + 4*r and the bits that are predictable
    function void status(int r, output bit [31:0] value, output bit [31:0] mask);
      bit [1:0] wbuf;
      bit [1:0] rbuf;
      bit [2:0] f;
      bit [2:0] o;
      bit [2:0] u;
      bit [3:0] pd;
      bit [3:0] pr;
      bit [3:0] code;
      value = 0;
      mask = 32'hFFFF_FFFF;
      case (r)
        0: begin
          wbuf = run ? write_buffer[1:0] : 2'd0;
          rbuf = run ? read_buffer[1:0] : 2'd0;
          f = run ? full_count() : 0;
          o = run ? open_count() : 0;
          u = run ? unread_count() : 0;
          pd = pending_done[3:0];
          pr = pending_release[3:0];
          value = {8'd0, pr, pd, 1'b0, u, o, f, rbuf, wbuf, run && halt_input, run};
          if (!run) mask[1] = 0;
        end
        1, 2: begin
          if (run && write_active) value = position_word(write_pattern, write_index, r == 2);
          else if (run) mask = 0;
        end
        3, 4: begin
          if (run && read_active) value = position_word(read_pattern, read_index, r == 4);
          else if (run) mask = 0;
        end
        5: value = ev_wr;
        6: value = ev_rd;
        7: begin
          value = replay_write + replay_read;
          if (!exact_replay) mask = 0;
        end
        8, 9: mask = 0;
        10: begin
          code = error_code[3:0];
          value = {20'd0, code, 6'd0, error_flags};
        end
        11: begin
          value = {28'd0, check};
          mask = {28'd0, check_mask};
        end
        default: mask = 0;
      endcase
    endfunction

    // a snapshot taken while the PMU is not quiescent copies values that no model can give
    function void snapshot(bit exact);
      for (int r = 0; r < 12; r++) begin
        status(r, shadow[r], shadow_mask[r]);
        if (!exact && r != 11 && r != 10) shadow_mask[r] = 0;
      end
    endfunction

    function int write_reg(int offset, bit [31:0] wdata);
      if (offset == PMU_CTRL) begin
        if (wdata[0]) return start();
        if (run) stop();
        return RESP_OKAY;
      end
      if (offset >= PMU_BUFFER && offset <= 'h24) begin
        if (run) return RESP_ERROR;
        case (offset)
          PMU_BUFFER: buffer_reg = wdata & 32'h0003_1FFF;
          PMU_WR_BASE: wr_base_reg = wdata & 32'h0000_0FFF;
          PMU_RD_BASE: rd_base_reg = wdata & 32'h0000_0FFF;
          'h0C, 'h10, 'h14: wr_dim_reg[(offset - 'h0C) / 4] = wdata & 32'h0FFF_0FFF;
          default: rd_dim_reg[(offset - 'h1C) / 4] = wdata & 32'h0FFF_0FFF;
        endcase
        return RESP_OKAY;
      end
      if (offset == PMU_ERROR) begin
        error_flags = error_flags & ~wdata[1:0];
        if (error_flags == 0) error_code = 0;
        return RESP_OKAY;
      end
      if ((offset >= PMU_STATE && offset <= PMU_CHECK) || (offset >= PMU_SHADOW && offset <= 'hAC)) return RESP_EITHER;
      return RESP_ERROR;
    endfunction

    function int read_reg(int offset, output bit [31:0] value, output bit [31:0] mask);
      value = 0;
      mask = 32'hFFFF_FFFF;
      case (offset)
        PMU_CTRL: value = {31'd0, run};
        PMU_BUFFER: value = buffer_reg;
        PMU_WR_BASE: value = wr_base_reg;
        'h0C, 'h10, 'h14: value = wr_dim_reg[(offset - 'h0C) / 4];
        PMU_RD_BASE: value = rd_base_reg;
        'h1C, 'h20, 'h24: value = rd_dim_reg[(offset - 'h1C) / 4];
        default: begin
          if (offset >= PMU_STATE && offset <= PMU_CHECK) status((offset - PMU_STATE) / 4, value, mask);
          else if (offset >= PMU_SHADOW && offset <= 'hAC) begin
            value = shadow[(offset - PMU_SHADOW) / 4];
            mask = shadow_mask[(offset - PMU_SHADOW) / 4];
          end
          else return RESP_ERROR;
        end
      endcase
      return RESP_OKAY;
    endfunction

    function bit dbg_error();
      return error_flags != 0;
    endfunction
  endclass

  // THE CLUSTER
  class cluster_ref;
    pmu_ref pmu[NUM_PMUS];
    bit [2:0] route_pmu[4];      // write 0, write 1, read 0, read 1
    bit route_en[4];
    bit route_pmu_known[4];
    bit route_busy[4];           // closed but still holding vectors
    bit [8:0] halt;

    function new();
      for (int p = 0; p < NUM_PMUS; p++) pmu[p] = new(p);
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < NUM_PMUS; p++) pmu[p].reset();
      for (int s = 0; s < 4; s++) begin
        route_pmu[s] = 0;
        route_en[s] = 0;
        route_pmu_known[s] = 1;
        route_busy[s] = 0;
      end
      halt = 0;
    endfunction

    function void forget();
      for (int p = 0; p < NUM_PMUS; p++) pmu[p].forget();
    endfunction

    // halt on any error follows every PMU event
    function void update_halt();
      bit any;
      any = 0;
      for (int p = 0; p < NUM_PMUS; p++) begin
        if (pmu[p].error_event) any = 1;
        pmu[p].error_event = 0;
      end
      if (any && halt[8]) halt[7:0] = 8'hFF;
      for (int p = 0; p < NUM_PMUS; p++) pmu[p].halt_input = halt[p];
    endfunction

    function void done(int p);
      pmu[p].done();
      update_halt();
    endfunction

    function void release_token(int p);
      pmu[p].release_token();
      update_halt();
    endfunction

    function bit route_idle(int s);
      return !route_en[s] && !route_busy[s];
    endfunction

    function int write_route(int s, bit [31:0] wdata);
      int other;
      bit [2:0] target;
      other = s ^ 1;
      target = wdata[2:0];
      if (!wdata[4]) begin
        if (target != route_pmu[s]) route_pmu_known[s] = 0;
        route_pmu[s] = target;
        route_en[s] = 0;
        return RESP_OKAY;
      end
      if (!route_idle(s)) return RESP_ERROR;
      if (route_pmu[other] == target && route_pmu_known[other] && !route_idle(other)) return RESP_ERROR;
      if (!route_pmu_known[other] && !route_idle(other)) return RESP_EITHER;
      route_pmu[s] = target;
      route_pmu_known[s] = 1;
      route_en[s] = 1;
      return RESP_OKAY;
    endfunction

    function void snapshot(bit exact);
      for (int p = 0; p < NUM_PMUS; p++) pmu[p].snapshot(exact);
    endfunction

    // one AHB access with the response and read data that the cluster must give
    function int access(bit write, bit [31:0] addr, bit [2:0] size, bit [31:0] wdata,
                        output bit [31:0] rdata, output bit [31:0] mask);
      int target;
      int offset;
      int resp;
      rdata = 0;
      mask = 32'hFFFF_FFFF;
      if (size != 3'b010 || addr[1:0] != 2'b00) return RESP_ERROR;
      target = int'(addr[11:8]);
      offset = int'(addr[7:0]);
      if (target > NUM_PMUS) return RESP_ERROR;
      if (target > 0) begin
        if (write) resp = pmu[target - 1].write_reg(offset, wdata);
        else resp = pmu[target - 1].read_reg(offset, rdata, mask);
        update_halt();
        if (resp != RESP_OKAY) begin
          rdata = 0;
          mask = 32'hFFFF_FFFF;
        end
        return resp;
      end
      case (offset)
        REG_ID: begin
          if (write) return RESP_EITHER;
          rdata = ID_VALUE;
        end
        REG_WR_ROUTE0, REG_WR_ROUTE1, REG_RD_ROUTE0, REG_RD_ROUTE1: begin
          if (write) return write_route(offset / 4 - 1, wdata);
          rdata = {23'd0, route_idle(offset / 4 - 1), 3'd0, route_en[offset / 4 - 1], 1'b0, route_pmu[offset / 4 - 1]};
          if (!route_pmu_known[offset / 4 - 1]) mask[2:0] = 0;
        end
        REG_HALT: begin
          if (write) begin
            halt = wdata[8:0];
            update_halt();
          end
          else rdata = {23'd0, halt};
        end
        REG_SNAPSHOT: begin
          if (write) snapshot(1);
        end
        REG_ERRORS: begin
          if (write) return RESP_EITHER;
          for (int p = 0; p < NUM_PMUS; p++) rdata[p] = pmu[p].dbg_error();
        end
        default: return RESP_ERROR;
      endcase
      return RESP_OKAY;
    endfunction
  endclass

endpackage
