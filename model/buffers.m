-- SIZES
const
  BUFFERS: 2;
  VECTORS: 2;                          -- vectors per pass
  PASSES: 4;                           -- passes the producer sends
  WRITE_PATH: 3;                       -- vectors in flight towards the write generator
  READ_PATH: 2;                        -- vectors in flight towards the consumer
  TOKEN_PATH: 3;                       -- tokens in flight on each token path
  DONE_WIDTH: 2;                       -- bits of the pending-done count

type
  buffer_t: 0..BUFFERS - 1;
  vector_t: 0..VECTORS - 1;
  pass_t: 0..PASSES - 1;
  tag_t: record
    pass: pass_t;
    index: vector_t;
  end;
  phase_t: enum { FREE, WRITING, WRITTEN, FULL, READING, READ };
  done_count_t: 0..(1 << DONE_WIDTH) - 1;

var
  -- PRODUCER
  sent_passes: 0..PASSES;
  sent_vectors: 0..VECTORS;            -- of the pass being sent

  -- WRITE DATA PATH AND DONE PATH
  write_path: array [0..WRITE_PATH - 1] of tag_t;
  write_count: 0..WRITE_PATH;
  done_path: 0..TOKEN_PATH;

  -- WRITE GENERATOR
  write_active: boolean;
  write_buffer: buffer_t;
  write_index: vector_t;

  -- BUFFERS
  phase: array [buffer_t] of phase_t;
  memory: array [buffer_t] of array [vector_t] of tag_t;

  -- TOKEN CONTROLLER
  open_count: 0..BUFFERS;              -- O
  full_count: 0..BUFFERS;              -- F
  unread_count: 0..BUFFERS;            -- U
  done_pending: done_count_t;          -- Pd
  release_pending: 0..BUFFERS;         -- Pr
  commit_pointer: buffer_t;            -- oldest open buffer
  free_pointer: buffer_t;              -- oldest full buffer
  full_events: 0..PASSES;
  free_events: 0..PASSES;

  -- READ GENERATOR
  read_active: boolean;
  read_buffer: buffer_t;
  read_index: vector_t;

  -- READ DATA PATH AND RELEASE PATH
  read_path: array [0..READ_PATH - 1] of tag_t;
  read_count: 0..READ_PATH;
  release_path: 0..TOKEN_PATH;

  -- CONSUMER
  received_passes: 0..PASSES;
  received_vectors: 0..VECTORS;        -- of the pass being received
  release_owed: boolean;

function next_buffer(b: buffer_t): buffer_t;
begin
  if b = BUFFERS - 1 then
    return 0;
  end;
  return b + 1;
end;

function phase_count(p: phase_t): 0..BUFFERS;
var n: 0..BUFFERS;
begin
  n := 0;
  for b: buffer_t do
    if phase[b] = p then
      n := n + 1;
    end;
  end;
  return n;
end;

-- RESET
startstate "reset"
begin
  sent_passes := 0;
  sent_vectors := 0;
  undefine write_path;
  write_count := 0;
  done_path := 0;

  write_active := false;
  write_buffer := 0;
  undefine write_index;

  for b: buffer_t do
    phase[b] := FREE;
  end;
  undefine memory;

  open_count := 0;
  full_count := 0;
  unread_count := 0;
  done_pending := 0;
  release_pending := 0;
  commit_pointer := 0;
  free_pointer := 0;
  full_events := 0;
  free_events := 0;

  read_active := false;
  read_buffer := 0;
  undefine read_index;

  undefine read_path;
  read_count := 0;
  release_path := 0;

  received_passes := 0;
  received_vectors := 0;
  release_owed := false;
end;

-- PRODUCER
rule "producer sends a vector"
  sent_passes < PASSES & sent_vectors < VECTORS & write_count < WRITE_PATH
==>
begin
  write_path[write_count].pass := sent_passes;
  write_path[write_count].index := sent_vectors;
  write_count := write_count + 1;
  sent_vectors := sent_vectors + 1;
end;

rule "producer sends done"
  sent_vectors = VECTORS & done_path < TOKEN_PATH
==>
begin
  done_path := done_path + 1;
  sent_passes := sent_passes + 1;
  sent_vectors := 0;
end;

-- WRITE GENERATOR
rule "write pass starts"
  !write_active & full_count + open_count < BUFFERS
==>
begin
  assert phase[write_buffer] = FREE "write pass opens a buffer that is not free";
  phase[write_buffer] := WRITING;
  open_count := open_count + 1;
  write_active := true;
  write_index := 0;
end;

rule "write generator writes a vector"
  write_active & write_count > 0
==>
var
  vector: tag_t;
  i: 0..WRITE_PATH;
begin
  vector := write_path[0];
  i := 0;
  while i < WRITE_PATH - 1 do
    write_path[i] := write_path[i + 1];
    i := i + 1;
  end;
  undefine write_path[WRITE_PATH - 1];
  write_count := write_count - 1;

  assert phase[write_buffer] = WRITING "write into a buffer it does not own";
  assert vector.pass % BUFFERS = write_buffer "pass written out of ring order";
  assert vector.index = write_index "vector written at the wrong offset";
  memory[write_buffer][write_index] := vector;

  if write_index = VECTORS - 1 then
    phase[write_buffer] := WRITTEN;
    write_buffer := next_buffer(write_buffer);
    write_active := false;
    undefine write_index;
  else
    write_index := write_index + 1;
  end;
end;

-- TOKEN CONTROLLER
rule "done arrives"
  done_path > 0
==>
begin
  done_path := done_path - 1;
  assert done_pending < (1 << DONE_WIDTH) - 1 "pending-done count overflows";
  done_pending := done_pending + 1;
end;

rule "commit"
  done_pending > 0 & open_count > 0 & phase[commit_pointer] = WRITTEN
==>
begin
  assert memory[commit_pointer][0].pass = full_events "commit out of order";
  phase[commit_pointer] := FULL;
  done_pending := done_pending - 1;
  open_count := open_count - 1;
  full_count := full_count + 1;
  unread_count := unread_count + 1;
  commit_pointer := next_buffer(commit_pointer);
  full_events := full_events + 1;
end;

rule "release arrives"
  release_path > 0
==>
begin
  release_path := release_path - 1;
  assert release_pending < full_count "release with no full buffer left to free";
  release_pending := release_pending + 1;
end;

rule "free"
  release_pending > 0 & full_count > 0 & phase[free_pointer] = READ
==>
begin
  assert memory[free_pointer][0].pass = free_events "free out of order";
  assert free_events < received_passes "buffer freed before its pass was received";
  phase[free_pointer] := FREE;
  undefine memory[free_pointer];
  release_pending := release_pending - 1;
  full_count := full_count - 1;
  free_pointer := next_buffer(free_pointer);
  free_events := free_events + 1;
end;

-- READ GENERATOR
rule "read pass starts"
  !read_active & unread_count > 0
==>
begin
  assert phase[read_buffer] = FULL "read pass on a buffer that is not committed";
  phase[read_buffer] := READING;
  unread_count := unread_count - 1;
  read_active := true;
  read_index := 0;
end;

rule "read generator reads a vector"
  read_active & read_count < READ_PATH
==>
begin
  assert phase[read_buffer] = READING "read of a buffer it does not own";
  assert !isundefined(memory[read_buffer][read_index].pass) "read of a word never written";
  read_path[read_count] := memory[read_buffer][read_index];
  read_count := read_count + 1;

  if read_index = VECTORS - 1 then
    phase[read_buffer] := READ;
    read_buffer := next_buffer(read_buffer);
    read_active := false;
    undefine read_index;
  else
    read_index := read_index + 1;
  end;
end;

-- CONSUMER
rule "consumer receives a vector"
  read_count > 0 & !release_owed
==>
var
  vector: tag_t;
  i: 0..READ_PATH;
begin
  vector := read_path[0];
  i := 0;
  while i < READ_PATH - 1 do
    read_path[i] := read_path[i + 1];
    i := i + 1;
  end;
  undefine read_path[READ_PATH - 1];
  read_count := read_count - 1;

  assert received_passes < PASSES "vector after the last pass";
  assert vector.pass = received_passes & vector.index = received_vectors "wrong vector read";
  if received_vectors = VECTORS - 1 then
    received_passes := received_passes + 1;
    received_vectors := 0;
    release_owed := true;
  else
    received_vectors := received_vectors + 1;
  end;
end;

rule "consumer sends release"
  release_owed & release_path < TOKEN_PATH
==>
begin
  release_path := release_path + 1;
  release_owed := false;
end;

-- BOOKKEEPING
invariant "open count matches the buffers"
  open_count = phase_count(WRITING) + phase_count(WRITTEN);

invariant "full count matches the buffers"
  full_count = phase_count(FULL) + phase_count(READING) + phase_count(READ);

invariant "unread count matches the buffers"
  unread_count = phase_count(FULL);

-- PROGRESS
liveness "producer and consumer finish"
  received_passes = PASSES & !release_owed & release_path = 0 & release_pending = 0
  & full_count = 0 & done_path = 0 & done_pending = 0;
