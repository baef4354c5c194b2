#!/usr/bin/env python3
import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

WARPS = 8
QUEUE = 4                 # slice intake queue entries
REUSE_GAP = 3             # edges from a token's last clear to its next pick
HOLD = 3                  # cycles that the top holds warp_ready at 0 after an issue
THROTTLE_ON = 6           # ECO revision: draining tokens that drop alloc_ready
THROTTLE_OFF = 2


def bank(reg):
    return reg & 3


def word(reg):
    return reg >> 5


@dataclass(eq=False)
class Instr:
    warp: int
    srcs: tuple = ()
    dst: int = None
    size: int = 0             # intake_dst_size, 3 is taken as 2
    long: bool = False
    tag: str = ''
    token: int = None         # filled in by the model
    issued: bool = False
    returned: bool = False

    @property
    def group(self):
        if self.dst is None:
            return set()
        count = 1 << min(self.size, 2)
        first = self.dst & ~(count - 1)
        return set(range(first, first + count))

    @property
    def named(self):
        return set(self.srcs) | self.group

    @property
    def reads(self):
        words = {}
        for reg in self.named:
            words.setdefault(bank(reg), set()).add(word(reg))
        return max((len(w) for w in words.values()), default=1)


@dataclass(eq=False)
class Lookup:
    instr: Instr
    lanes: dict = field(default_factory=dict)     # register -> token or None
    follows: bool = False
    fed: int = None
    passes: int = 0


@dataclass(eq=False)
class Row:
    instr: Instr
    bits: set
    follows: bool


@dataclass
class Record:
    state: str = 'free'       # free, out, drain, cool
    warp: int = None
    mask: set = field(default_factory=set)
    wait: int = 0
    holder: Instr = None


class Slice:
    """One sb_slice with its registers in the top, driven and seen at the top's pins."""

    def __init__(self, tokens=64, eco=False, sweep=64):
        self.tokens = tokens
        self.eco = eco
        self.cycle = 0
        self.sweep = sweep

        # SLICE STATE
        self.table = {}                               # (warp, reg) -> token
        self.records = [Record() for _ in range(tokens)]
        self.rows = [[] for _ in range(WARPS)]        # head first
        self.queue = deque()
        self.reading = None
        self.lane = None
        self.issues = deque()                         # allocation register and its skid queue
        self.write = None                             # allocation write register (warp, regs, token)
        self.returns = []                             # slice return register
        self.clear_next = 0
        self.throttle = False

        # OUTPUT AND TOP REGISTERS
        self.top_intake = None
        self.top_issue = None
        self.top_returns = []
        self.slice_ready = [0] * WARPS
        self.top_ready = [0] * WARPS
        self.hold = [0] * WARPS
        self.slice_token = None
        self.top_token = None
        idle = int(sweep == 0)                        # a model built with no sweep starts long after reset
        self.slice_intake_ready = self.top_intake_ready = idle
        self.slice_alloc_ready = self.top_alloc_ready = idle
        self.ret_error = self.rule_error = 0

        # SCHEDULER VIEW
        self.in_tracker = [0] * WARPS
        self.program = [[] for _ in range(WARPS)]     # in the tracker, or long and not yet returned
        self.ret_errors = 0
        self.rule_errors = 0

    # PINS
    def outputs(self):
        return {
            'intake_ready': self.top_intake_ready,
            'alloc_ready': self.top_alloc_ready,
            'alloc_token': self.top_token,
            'warp_ready': list(self.top_ready),
            'ret_error': self.ret_error,
            'rule_error': self.rule_error,
        }

    def step(self, intake=None, issue=None, returns=()):
        """One cycle. intake is an Instr or None, issue a warp or None, returns a list of tokens.
        Gives the outputs seen in the cycle and the transfers taken at its edge."""
        out = self.outputs()
        take = intake is not None and out['intake_ready'] == 1
        give = issue is not None and out['alloc_ready'] == 1
        dropped = False
        if give:
            self.in_tracker[issue] -= 1
        if take:
            if self.in_tracker[intake.warp] >= 2:
                dropped = True
            else:
                self.in_tracker[intake.warp] += 1
                self.program[intake.warp].append(intake)
        self.edge(intake if take else None, dropped, issue if give else None, list(returns))
        self.cycle += 1
        out.update(took_intake=take, took_issue=give)
        return out

    # ONE EDGE
    # Every register is computed from the values of the cycle. A macro read on the edge of a write
    # returns the old word.
    def edge(self, intake, dropped, issue, returns):
        table = dict(self.table)
        write = self.write
        masked = {t for t, r in enumerate(self.records) if r.state == 'out'} - set(self.returns)
        rule_error = ret_error = False

        # WRITE PORTS
        clear = self.pick_clear()
        held = False
        if clear is not None:
            record = self.records[clear]
            write_banks = {bank(r) for r in write[1]} if write else set()
            for reg in sorted(record.mask):
                if bank(reg) in write_banks and not self.eco:
                    continue
                held |= bank(reg) in write_banks
                assert table.get((record.warp, reg)) == clear, 'clear erases a newer allocation'
                del self.table[(record.warp, reg)]
                record.mask.discard(reg)
            self.clear_next = (clear + 1) % self.tokens
        if write and not held:
            for reg in write[1]:
                self.table[(write[0], reg)] = write[2]
            self.write = None

        # ALLOCATION
        moving = token = None
        if self.issues:
            warp = self.issues[0]
            head = self.rows[warp][0] if self.rows[warp] else None
            if not (head and head.instr.long and head.instr.group and self.write):
                self.issues.popleft()
                if head is None:
                    rule_error = True
                else:
                    rule_error |= bool(head.bits or head.follows)
                    moving = warp
                    token = self.allocate(warp, head.instr)
        waiting = self.eco and bool(self.issues)

        # LOOKUP PIPELINE
        follower = self.follower(moving) if moving is not None else None
        starting = self.queue[0] if self.queue and not waiting else None
        if starting is not None and starting.passes == 0:
            starting.follows = self.follows(starting.instr)
        inserted = None
        if self.lane is not None:
            look = self.lane
            self.bypass(look, write)
            bits = {t for t in look.lanes.values() if t is not None}
            if look.fed is not None:
                bits.add(look.fed)
            bits &= masked
            if self.feed(look, follower, token):
                bits.add(token)
            inserted = Row(look.instr, bits, look.follows)
        self.lane = self.reading
        if self.lane is not None:
            self.bypass(self.lane, write)
            self.feed(self.lane, follower, token)
        self.reading = None
        if starting is not None:
            look = starting
            for reg in look.instr.named:
                look.lanes[reg] = table.get((look.instr.warp, reg))
            self.bypass(look, write)
            self.feed(look, follower, token)
            look.passes += 1
            if look.passes == look.instr.reads:
                self.reading = self.queue.popleft()
        if self.top_intake is not None:
            arriving, arriving_dropped = self.top_intake
            if arriving_dropped:
                rule_error = True
            else:
                self.queue.append(Lookup(arriving))
                assert len(self.queue) <= QUEUE, 'intake queue overflow'

        # COLUMN CLEAR
        seen = set()
        for ret in self.returns:
            if ret in seen or ret >= self.tokens or self.records[ret].state != 'out':
                ret_error = True
                continue
            seen.add(ret)
            record = self.records[ret]
            record.state = 'drain'
            record.holder.returned = True
            self.program[record.warp].remove(record.holder)
            for rows in self.rows:
                for row in rows:
                    row.bits.discard(ret)

        # HEAD MOVE AND ROW INSERTION
        if moving is not None:
            rows = self.rows[moving]
            rows.pop(0)
            if rows and self.feed(rows[0], follower, token):
                rows[0].bits.add(token)
        if inserted is not None:
            assert len(self.rows[inserted.instr.warp]) < 2, 'no free row'
            self.rows[inserted.instr.warp].append(inserted)

        # TOKEN STATES
        for t, record in enumerate(self.records):
            if record.state == 'cool':
                record.wait -= 1
                if record.wait == 0:
                    self.records[t] = Record()
            elif record.state == 'drain' and not record.mask:
                self.records[t] = Record('cool', wait=REUSE_GAP - 1) if REUSE_GAP > 1 else Record()
        draining = sum(r.state == 'drain' for r in self.records)
        self.throttle = draining >= THROTTLE_ON or (self.throttle and draining > THROTTLE_OFF)

        # OUTPUT REGISTERS
        queued = set(self.issues) if self.eco else set()
        pending = len(self.issues) + (self.top_issue is not None) + (issue is not None)
        free = sum(r.state == 'free' for r in self.records)
        ready = [int(bool(rows) and not rows[0].bits and not rows[0].follows and w not in queued)
                 for w, rows in enumerate(self.rows)]
        alloc_ready = int(self.sweep == 0 and free - pending >= 3
                          and not (self.eco and (waiting or self.throttle)))
        intake_ready = int(self.sweep == 0 and len(self.queue) + (intake is not None) <= 2)

        for w in range(WARPS):
            self.hold[w] = HOLD if issue == w else max(self.hold[w] - 1, 0)
        self.top_ready = [0 if self.hold[w] else self.slice_ready[w] for w in range(WARPS)]
        self.slice_ready = ready
        self.top_token, self.slice_token = self.slice_token, token
        self.top_intake_ready, self.slice_intake_ready = self.slice_intake_ready, intake_ready
        self.top_alloc_ready, self.slice_alloc_ready = self.slice_alloc_ready, alloc_ready
        self.ret_error, self.rule_error = int(ret_error), int(rule_error)
        self.ret_errors += ret_error
        self.rule_errors += rule_error

        # TOP INPUT REGISTERS
        if self.top_issue is not None:
            self.issues.append(self.top_issue)
        self.returns = self.top_returns
        self.top_returns = returns
        self.top_issue = issue
        self.top_intake = (intake, dropped) if intake is not None else None
        self.sweep = max(self.sweep - 1, 0)
        self.check()

    # UTILITIES
    def pick_clear(self):
        for step in range(self.tokens):
            t = (self.clear_next + step) % self.tokens
            record = self.records[t]
            if record.state == 'drain' and record.mask and not (self.write and self.write[2] == t):
                return t
        return None

    def allocate(self, warp, instr):
        instr.issued = True
        if not instr.long:
            self.program[warp].remove(instr)
            return None
        free = [t for t, r in enumerate(self.records) if r.state == 'free']
        assert free, 'no free token for an accepted issue'
        token = free[0]
        for record in self.records:
            if record.state == 'drain' and record.warp == warp:
                record.mask -= instr.group
        self.records[token] = Record('out', warp, set(instr.group), holder=instr)
        instr.token = token
        if instr.group:
            self.write = (warp, frozenset(instr.group), token)
        return token

    def bypass(self, look, write):
        if write and write[0] == look.instr.warp:
            for reg in look.instr.named & write[1]:
                look.lanes[reg] = write[2]

    def follows(self, instr):
        older = None
        for look in (self.reading, self.lane):
            if look is not None and look.instr.warp == instr.warp:
                older = look.instr
                break
        else:
            if self.rows[instr.warp]:
                older = self.rows[instr.warp][-1].instr
        return older is not None and older.long and bool(older.group & instr.named)

    def follower(self, warp):
        rows = self.rows[warp]
        if len(rows) > 1:
            return rows[1]
        for look in (self.lane, self.reading) + tuple(self.queue):
            if look is not None and look.instr.warp == warp:
                return look
        return None

    def feed(self, entry, follower, token):
        if follower is not entry or not entry.follows:
            return False
        entry.follows = False
        if isinstance(entry, Lookup):
            entry.fed = token
        return True

    # TRANSACTION LEVEL
    # An instruction waits on every older long instruction of its warp that writes a register it
    # names, until that one has issued and its return has reached the slice.
    def pending(self, instr):
        program = self.program[instr.warp]
        return [x for x in program[:program.index(instr)] if x.long and x.group & instr.named]

    def check(self):
        for rows in self.rows:
            for row in rows:
                waits = self.pending(row.instr)
                tokens = {x.token for x in waits if x.issued}
                assert row.bits == tokens, \
                    f'cycle {self.cycle}: {row.instr.tag} waits on {sorted(row.bits)}, not {sorted(tokens)}'
                assert row.follows == any(not x.issued for x in waits), \
                    f'cycle {self.cycle}: {row.instr.tag} has a wrong follows mark'


# DIRECTED CASES
def ld(warp, dst, size=0, srcs=(), tag=''):
    return Instr(warp, tuple(srcs), dst, size, True, tag or f'LD r{dst}')


def op(warp, srcs, dst=None, tag=''):
    return Instr(warp, tuple(srcs), dst, 0, False, tag or 'ADD')


def run(model, script, cycles):
    """script maps a cycle to a dict with intake, issue and returns. Gives the outputs of each cycle."""
    trace = []
    for cycle in range(cycles):
        act = script.get(cycle, {})
        out = model.step(act.get('intake'), act.get('issue'), act.get('returns', ()))
        for key in ('intake', 'issue'):
            if key in act:
                assert out['took_' + key], f'cycle {cycle}: {key} not taken'
        trace.append(out)
    return trace


def ready_cycles(trace, warp):
    return [c for c, out in enumerate(trace) if out['warp_ready'][warp]]


def first_ready(trace, warp, after):
    return next(c for c, out in enumerate(trace) if c > after and out['warp_ready'][warp])


def token_at(trace, cycle):
    token = trace[cycle]['alloc_token']
    assert token is not None, f'no token in cycle {cycle}'
    return token


def case_latency():
    model = Slice(sweep=0)
    trace = run(model, {2: {'intake': op(0, [5])}}, 12)
    assert first_ready(trace, 0, 0) == 8, 'intake to ready is n + 6'
    model = Slice(sweep=0)
    trace = run(model, {0: {'issue': 0}}, 6)
    assert trace[1]['warp_ready'][0] == 0 and trace[4]['warp_ready'][0] == 0


def case_follows(gap):
    # LD r9 issues in cycle 6. ADD r9 enters gap cycles later (negative: before).
    model = Slice(sweep=0)
    add = op(0, [9], 10, tag='ADD r10, r9')
    script = {0: {'intake': ld(0, 9)}, 6: {'issue': 0}}
    script.setdefault(6 + gap, {})['intake'] = add
    trace = run(model, script, 14)
    token = token_at(trace, 10)
    assert all(out['warp_ready'][0] == 0 for out in trace[7:14]), f'ADD ready early (gap {gap})'
    trace = run(model, {0: {'returns': [token]}}, 8)
    assert first_ready(trace, 0, -1) == 4, f'ADD ready 4 cycles after the return (gap {gap})'


def case_third():
    # ADD r9 enters with the issue of LD r9 and follows OP r2. It reads the table on the edge that
    # picks LD r9's token and takes the token from the allocation write in the next stage.
    model = Slice(sweep=0)
    script = {0: {'intake': ld(0, 9)}, 1: {'intake': op(0, [2], 12, tag='OP r12, r2')},
              6: {'issue': 0, 'intake': op(0, [9], 10, tag='ADD r10, r9')}, 10: {'issue': 0}}
    trace = run(model, script, 16)
    token = token_at(trace, 10)
    assert ready_cycles(trace, 0) == [6, 10], 'OP r12 is ready and ADD r10 waits'
    trace = run(model, {0: {'returns': [token]}}, 6)
    assert first_ready(trace, 0, -1) == 4


def case_return_at_insertion():
    model = Slice(sweep=0)
    run(model, {0: {'intake': ld(0, 9)}, 6: {'issue': 0}}, 10)
    token = token_at(run(model, {}, 1), 0)
    # ADD r9 enters in cycle 11, reads the entry in cycle 13 and is inserted on the edge of cycle 15,
    # which is also the column clear of a return in cycle 13.
    trace = run(model, {0: {'intake': op(0, [9])}, 2: {'returns': [token]}}, 9)
    assert first_ready(trace, 0, -1) == 6, 'ADD is inserted without the returned token'


def case_reuse():
    model = Slice(sweep=0)
    script = {0: {'intake': ld(0, 9)}, 6: {'issue': 0}}
    for w in range(1, 4):
        script[w] = {'intake': ld(w, 20)}
    trace = run(model, script, 11)
    t0 = token_at(trace, 10)
    # T0 returns in cycle r and its clear of r9 is written on the edge of cycle r + 3, when ADD r9 reads
    # the entry. Warps 1 to 3 take tokens on the edges of cycles r + 4 to r + 6, and only the last may
    # take T0 again.
    trace = run(model, {0: {'returns': [t0]}, 1: {'intake': op(0, [9], tag='ADD r9')},
                        2: {'issue': 1}, 3: {'issue': 2}, 4: {'issue': 3}}, 14)
    given = [token_at(trace, c) for c in (6, 7, 8)]
    assert t0 not in given[:2] and given[2] == t0, 'T0 is given three edges after its clear'
    assert first_ready(trace, 0, 0) == 7, 'ADD does not wait on the next holder of its token'
    assert all(out['warp_ready'][0] for out in trace[7:14])


def case_strip():
    model = Slice(sweep=0)
    script = {0: {'intake': ld(0, 9)}, 1: {'intake': ld(0, 8, 2, tag='LD.128 r8')}, 6: {'issue': 0}}
    for w in range(1, 5):
        script[1 + w] = {'intake': ld(w, 1)}                  # r1 sits in bank 1, as r9 does
    trace = run(model, script, 11)
    t1 = token_at(trace, 10)
    # T1 returns in cycle 11 and drains from cycle 14. Warps 1 to 4 issue in cycles 11 to 14, so their
    # allocation writes take bank 1 in cycles 14 to 17 and T1's clear of r9 waits. LD.128 issues in
    # cycle 15 and takes r9 out of T1's clears on the edge of cycle 17.
    script = {0: {'returns': [t1], 'issue': 1}, 1: {'issue': 2}, 2: {'issue': 3}, 3: {'issue': 4},
              4: {'issue': 0}, 7: {'intake': op(0, [9], tag='ADD r9')}}
    trace = run(model, script, 20)
    assert ready_cycles(trace, 0)[:1] == [4], 'LD.128 is ready once T1 has returned'
    t2 = token_at(trace, 8)
    assert (0, 9) in model.table and model.table[(0, 9)] == t2, 'r9 names T2'
    assert all(out['warp_ready'][0] == 0 for out in trace[9:20]), 'ADD r9 waits on T2'
    trace = run(model, {0: {'returns': [t2]}}, 6)
    assert first_ready(trace, 0, -1) == 4


def case_stray_return():
    model = Slice(sweep=0)
    run(model, {0: {'intake': ld(0, 9)}, 6: {'issue': 0}, 7: {'intake': op(0, [9])}}, 10)
    token = token_at(run(model, {}, 1), 0)
    trace = run(model, {0: {'returns': [token + 1]}, 2: {'returns': [token, token]}}, 8)
    assert [out['ret_error'] for out in trace] == [0, 0, 0, 1, 0, 1, 0, 0]
    assert model.ret_errors == 2
    assert first_ready(trace, 0, -1) == 6, 'only the real return wakes ADD'


def case_rules():
    model = Slice(sweep=0)
    script = {0: {'intake': ld(0, 9)}, 1: {'intake': op(0, [9])}, 2: {'intake': op(0, [1])},
              3: {'issue': 0}, 4: {'issue': 0}}
    trace = run(model, script, 10)
    assert model.rule_errors == 2, 'a third instruction, and an issue of a head that is not ready'
    assert trace[7]['alloc_token'] is not None and trace[8]['alloc_token'] is None


def case_eco_skip():
    # ECO revision. Seven draining tokens hold bank 1 with their clears while LD r9's allocation write
    # waits, and LD r9 returns at the earliest. Its clear waits for its write.
    model = Slice(sweep=0, eco=True)
    issued = deque()
    tokens = {}
    back = {15: [1, 2, 3, 4], 17: [5, 6, 7], 20: [0]}
    for cycle in range(60):
        intake = ld(cycle + 1, 1) if cycle < 7 else ld(0, 9) if cycle == 7 else None
        issue = cycle - 5 if 6 <= cycle <= 12 else 0 if cycle == 15 else None
        returns = [tokens[w] for w in back.get(cycle, [])]
        out = model.step(intake, issue, returns)
        if issue is not None:
            assert out['took_issue']
            issued.append(issue)
        if out['alloc_token'] is not None:
            tokens[issued.popleft()] = out['alloc_token']
        if cycle == 21:
            assert model.write and model.write[2] == tokens[0], 'LD r9 still waits for its write'
    assert (0, 9) not in model.table, 'r9 is left naming a token that has drained'
    trace = run(model, {0: {'intake': op(0, [9])}}, 8)
    assert first_ready(trace, 0, -1) == 6


def case_eco_hold():
    # ECO revision. LD r5's write holds bank 1 behind seven clears, so the issue of LD r9 waits in the
    # allocation stage. ADD r9 enters with that issue and follows OP r2, not LD r9. No lookup starts
    # while the issue waits, so ADD r9 reads the allocation write of LD r9.
    model = Slice(sweep=0, eco=True)
    issued = deque()
    tokens = {}
    back = {15: [1, 2, 3, 4], 17: [5, 6, 7]}
    plan = {7: ld(0, 5), 8: ld(0, 9, tag='LD r9'), 16: op(0, [2], tag='OP r2'), 19: op(0, [9], tag='ADD r9')}
    gives = {6: 1, 7: 2, 8: 3, 9: 4, 10: 5, 11: 6, 12: 7, 15: 0, 19: 0}
    late = None
    for cycle in range(50):
        intake = ld(cycle + 1, 1) if cycle < 7 else plan.get(cycle)
        returns = [tokens[w] for w in back.get(cycle, [])]
        if cycle > 20 and late is None and model.outputs()['warp_ready'][0]:
            late = cycle                                  # OP r2 is the head
            gives[cycle] = 0
        out = model.step(intake, gives.get(cycle), returns)
        assert intake is None or out['took_intake']
        if out['took_issue']:
            issued.append(gives[cycle])
        if out['alloc_token'] is not None:
            tokens.setdefault(issued.popleft(), out['alloc_token'])
        if late is not None and cycle > late:
            assert out['warp_ready'][0] == 0, 'ADD r9 waits on the token of LD r9'
    assert late == 27, 'LD r9 leaves the allocation stage once the clears have passed'
    assert model.rows[0][0].bits == {plan[8].token}, 'ADD r9 waits on the token of LD r9'


def selftest():
    case_latency()
    for gap in range(-4, 4):
        case_follows(gap)
    case_third()
    case_return_at_insertion()
    case_reuse()
    case_strip()
    case_stray_return()
    case_rules()
    case_eco_skip()
    case_eco_hold()
    print('sbref selftest: all directed cases pass')


def main():
    parser = argparse.ArgumentParser(description='Reference model of one gyrfalcon-sb slice')
    parser.add_argument('--selftest', action='store_true')
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return 0
    parser.print_help()
    return 0


if __name__ == '__main__':
    sys.exit(main())
