-- Parser context swap, cycle by cycle
--
-- The decoder delivers codewords of either port: W data words on consecutive
-- cycles, then at least two idle cycles, one of which carries the status. The
-- next codeword's port is hinted while the current one is still running. The
-- parser keeps one active context and a saved copy per port, prefetches the
-- hinted port's copy, writes the active one back in the first idle cycle and
-- swaps in the second. Every data word must see its own port's latest context.

const
  W: 3;                -- data words of a codeword (29 in the design)
  MOD: 4;              -- context value modulo (a word counter)
  BYPASS: true;        -- false shows the same-port hazard

type
  port_t: 0..1;
  value_t: 0..MOD-1;
  phase_t: enum { WORDS, GAP0, GAP1, IDLE };

var
  -- decoder side
  phase: phase_t;
  word: 0..W-1;
  cur_port: port_t;
  next_port: port_t;
  hinted: boolean;

  -- parser side
  active_port: port_t;
  active: value_t;
  saved: array [port_t] of value_t;
  pf_valid: boolean;
  pf_port: port_t;
  pf_value: value_t;
  hint_pending: boolean;
  hint_port: port_t;

  -- reference
  golden: array [port_t] of value_t;

-- one data word of the current codeword reaches the parser
procedure parse_word();
begin
  if active_port != cur_port then error "word parsed with the other port's context"; endif;
  if active != golden[cur_port] then error "word parsed with a stale context"; endif;
  active := (active + 1) % MOD;
  golden[cur_port] := (golden[cur_port] + 1) % MOD;
end;

-- the parser's own registers, every cycle, before the decoder moves on
procedure parser_cycle();
begin
  -- prefetch the hinted port's saved copy
  if hint_pending then
    pf_valid := true;
    pf_port := hint_port;
    pf_value := saved[hint_port];
    hint_pending := false;
    undefine hint_port;
  endif;

  switch phase
  case GAP0:
    -- write back
    saved[active_port] := active;
  case GAP1, IDLE:
    -- swap
    if pf_valid then
      if BYPASS & pf_port = active_port then
        active := active;
      else
        active := pf_value;
      endif;
      active_port := pf_port;
      pf_valid := false;
      undefine pf_port;
      undefine pf_value;
    endif;
  else
  endswitch;
end;

startstate
begin
  phase := IDLE;
  word := 0;
  cur_port := 0;
  undefine next_port;
  hinted := false;
  active_port := 0;
  active := 0;
  saved[0] := 0;
  saved[1] := 0;
  pf_valid := false;
  undefine pf_port;
  undefine pf_value;
  hint_pending := false;
  undefine hint_port;
  golden[0] := 0;
  golden[1] := 0;
end;

-- the hint for the next codeword, at the first word of the current one
ruleset p: port_t do
  rule "hint next codeword"
    (phase = WORDS & word = 0 & !hinted) | (phase = IDLE & !hinted)
  ==>
    next_port := p;
    hinted := true;
    hint_pending := true;
    hint_port := p;
  endrule;
endruleset;

rule "decoder cycle"
  !(phase = IDLE & !hinted) & !(phase = WORDS & word = 0 & !hinted)
==>
  parser_cycle();
  switch phase
  case WORDS:
    parse_word();
    if word = W - 1 then
      phase := GAP0;
      word := 0;
    else
      word := word + 1;
    endif;
  case GAP0:
    phase := GAP1;
  case GAP1:
    phase := IDLE;
  case IDLE:
    if hinted & !hint_pending & !pf_valid then
      phase := WORDS;
      word := 0;
      cur_port := next_port;
      undefine next_port;
      hinted := false;
    endif;
  endswitch;
end;

-- the decoder may also start the hinted codeword straight after GAP1
rule "back to back"
  phase = GAP1 & hinted & !hint_pending
==>
  parser_cycle();
  phase := WORDS;
  word := 0;
  cur_port := next_port;
  undefine next_port;
  hinted := false;
end;
