const
  FACES: 2;
  WORDS: 2;
  VALUES: 2;
  MAX_WAIT: 3;

type
  face_t: 0..FACES-1;
  word_t: 0..WORDS-1;
  value_t: 0..VALUES-1;
  half_pair_t: array [face_t] of value_t;
  wait_t: 0..MAX_WAIT + 1;

  -- environment choice per face and cycle: none, read or write of a word
  choice_kind_t: enum { C_NONE, C_READ, C_WRITE };

  request_r: record
    valid: boolean;
    write: boolean;
    word: word_t;
    value: value_t;
    wait: wait_t;
  end;

  op_r: record
    valid: boolean;
    face: face_t;
    write: boolean;
    word: word_t;
    value: value_t;
    expected: half_pair_t;
    forward: boolean;
  end;

  writeback_r: record
    valid: boolean;
    word: word_t;
    data: half_pair_t;
    expected: half_pair_t;
  end;

  response_r: record
    valid: boolean;
    value: value_t;
    expected: value_t;
  end;

var
  -- design state
  initialising: boolean;
  init_word: word_t;
  last_face: face_t;
  request: array [face_t] of request_r;
  op1: op_r;
  op2: op_r;
  writeback: writeback_r;
  response: array [face_t] of response_r;
  ram: array [word_t] of half_pair_t;
  ram_out: half_pair_t;
  -- reference: every request takes effect atomically when it is accepted
  reference: array [word_t] of half_pair_t;

procedure ClearOp(var op: op_r);
begin
  undefine op;
  op.valid := false;
end;

startstate "reset"
begin
  initialising := true;
  init_word := 0;
  last_face := 1;
  for f: face_t do
    undefine request[f];
    request[f].valid := false;
    undefine response[f];
    response[f].valid := false;
  end;
  ClearOp(op1);
  ClearOp(op2);
  undefine writeback;
  writeback.valid := false;
  undefine ram;
  undefine ram_out;
  for w: word_t do
    for f: face_t do
      reference[w][f] := 0;
    end;
  end;
end;

ruleset k0: choice_kind_t; w0: word_t; v0: value_t;
        k1: choice_kind_t; w1: word_t; v1: value_t do
  rule "clock"
    -- one representative per environment choice
    (k0 = C_NONE -> w0 = 0 & v0 = 0) & (k0 = C_READ -> v0 = 0)
    & (k1 = C_NONE -> w1 = 0 & v1 = 0) & (k1 = C_READ -> v1 = 0)
  ==>
  var
    eligible: array [face_t] of boolean;
    accept: array [face_t] of boolean;
    ram_read: boolean;
    ram_write: boolean;
    word: half_pair_t;
    next_op1: op_r;
    next_op2: op_r;
    next_writeback: writeback_r;
    next_response: array [face_t] of response_r;
    kind: choice_kind_t;
  begin
    -- responses are seen by the faces for one cycle
    for f: face_t do
      if response[f].valid then
        assert response[f].value = response[f].expected "read missed a pending write";
      end;
      undefine next_response[f];
      next_response[f].valid := false;
    end;

    -- single port: a read for op1, a write for the write-back or the initialisation
    ram_read := op1.valid;
    ram_write := writeback.valid | initialising;
    assert !(ram_read & ram_write) "read and write in one cycle";

    -- arbitration: a request is refused while op2 holds a write, because the
    -- accepted request would read in the cycle of that write-back
    for f: face_t do
      eligible[f] := request[f].valid & !initialising & !(op2.valid & op2.write);
      accept[f] := false;
    end;
    if eligible[0] & eligible[1] then
      accept[1 - last_face] := true;
    elsif eligible[0] then
      accept[0] := true;
    elsif eligible[1] then
      accept[1] := true;
    end;

    -- stage 0: accepted request into op1, reference updated at acceptance
    ClearOp(next_op1);
    for f: face_t do
      if accept[f] then
        next_op1.valid := true;
        next_op1.face := f;
        next_op1.write := request[f].write;
        next_op1.word := request[f].word;
        if request[f].write then
          next_op1.value := request[f].value;
          reference[request[f].word][f] := request[f].value;
        end;
        next_op1.expected := reference[request[f].word];
        last_face := f;
      end;
    end;

    -- stage 1: op1 reads the ram, forwarding decided against op2
    if op1.valid then
      next_op2 := op1;
      next_op2.forward := op2.valid & op2.write & op2.word = op1.word;
    else
      ClearOp(next_op2);
    end;

    -- stage 2: op2 takes the ram output or the write-back, merges or answers
    undefine next_writeback;
    next_writeback.valid := false;
    if op2.valid then
      if op2.forward then
        assert writeback.valid & writeback.word = op2.word "forwarding without a write-back";
        word := writeback.data;
      else
        word := ram_out;
      end;
      if op2.write then
        word[op2.face] := op2.value;
        assert word = op2.expected "other half lost in the read-modify-write";
        next_writeback.valid := true;
        next_writeback.word := op2.word;
        next_writeback.data := word;
        next_writeback.expected := op2.expected;
      else
        next_response[op2.face].valid := true;
        next_response[op2.face].value := word[op2.face];
        next_response[op2.face].expected := op2.expected[op2.face];
      end;
    end;

    -- ram at the edge
    if initialising then
      for f: face_t do
        ram[init_word][f] := 0;
      end;
      undefine ram_out;
      if init_word = WORDS - 1 then
        initialising := false;
        undefine init_word;
      else
        init_word := init_word + 1;
      end;
    elsif writeback.valid then
      ram[writeback.word] := writeback.data;
      undefine ram_out;
    elsif op1.valid then
      ram_out := ram[op1.word];
    end;

    -- requests: held until accepted, then the face may present the next one
    for f: face_t do
      if request[f].valid & !accept[f] then
        if !initialising then
          assert request[f].wait < MAX_WAIT "request starves";
          request[f].wait := request[f].wait + 1;
        end;
      else
        kind := (f = 0 ? k0 : k1);
        undefine request[f];
        request[f].valid := kind != C_NONE;
        if kind != C_NONE then
          request[f].write := kind = C_WRITE;
          request[f].word := (f = 0 ? w0 : w1);
          if kind = C_WRITE then
            request[f].value := (f = 0 ? v0 : v1);
          end;
          request[f].wait := 0;
        end;
      end;
    end;

    op1 := next_op1;
    op2 := next_op2;
    writeback := next_writeback;
    response := next_response;
  end;
end;

-- with nothing in flight the ram holds exactly what the requests wrote
invariant "ram matches the reference when quiet"
  initialising | op1.valid | op2.valid | writeback.valid
  | forall w: word_t do ram[w] = reference[w] end;

cover "read forwarded from a pending write"
  op2.valid & op2.forward & !op2.write;

cover "both halves written back to back"
  op2.valid & op2.write & op2.forward & writeback.valid;

cover "request waited the longest"
  exists f: face_t do request[f].valid & request[f].wait = MAX_WAIT end;
