#!/usr/bin/env python3
# Cycle model of stage 1: intake, skid buffer, slot choice, reserved slots, tag write buffer and commit queue.

import argparse
import sys
from collections import deque

HIT_ISSUE_AGE = 2
VISIBLE_CYCLES = 6
AGE_CAP = 15


class Rules:
    def __init__(self, proposed, tag_depth=1, ready_ahead=True, fresh_first=True, late_commit=True):
        self.proposed = proposed
        self.tag_depth = tag_depth
        self.ready_ahead = proposed and ready_ahead
        self.fresh_first = proposed and fresh_first
        self.late_commit = proposed and late_commit
        self.starve = 12
        self.only = None


# An operation is (kind, unit, displaces, age, before).
# kind is 'L' (lookup) or 'W' (WRITE or UPDATE), unit is 'X' (the watched IU)
# or 'O' (an IU of its own that meets nothing), displaces says whether its
# stage 4 queues a tag write, age counts cycles since acceptance and before is
# the count of completions ahead of it that have not reached stage 1.
#
# A state is a tuple:
#   op_ready, port, skid, reserved, pipe, tag_buffer, install, replay,
#   completion_port, journal, reading, queue, commit_waited, recent_x,
#   installs left, replays left, passed
# reserved[3] is the reserved slot of this cycle, pipe[k] is the slot in
# stage k + 2 as (tag write, unit), install is None or its wait, replay is
# None or (kind, unit, displaces, wait), completions are (unit, age).


def initial_state(installs=0, replays=0):
    return (True, None, (), (False, False, False, False), (None, None, None), 0, None, None,
            None, (), None, (), False, (False, False, False), installs, replays, False)


def cap(value):
    return min(value, AGE_CAP)


def step(state, inputs, rules, report):
    (op_ready, port, skid, reserved, pipe, tag_buffer, install, replay,
     completion_port, journal, reading, queue, commit_waited, recent_x, installs_left, replays_left, passed) = state
    offered, completion, install_arrives, replay_arrives = inputs

    if install is None and install_arrives:
        install = 0
        installs_left -= 1
    if replay is None and replay_arrives is not None:
        replay = replay_arrives + (0,)
        replays_left -= 1

    # Candidate
    delayed = len(skid) != 0
    candidate = skid[0] if delayed else port
    candidate_valid = candidate is not None

    bubble = reserved[3]
    pending = tag_buffer != 0
    bubble_open = (not bubble) or (not pending)

    # Commit queue head
    commit_valid = len(queue) != 0
    commit_unit = queue[0][0] if commit_valid else None
    commit_hold = False
    for entry in skid:
        if entry[4] == 0 and entry[0] == 'L' and entry[1] == 'X' and commit_unit == 'X':
            commit_hold = True
    commit_issuable = commit_valid and not commit_hold

    def allowed(kind):
        return (not bubble) or (bubble_open and kind != 'W')

    new_allowed = candidate_valid and allowed(candidate[0])
    replay_allowed = replay is not None and allowed(replay[0])
    install_allowed = install is not None and not bubble

    same_unit_commit = (commit_issuable and commit_waited and candidate_valid and
                        candidate[1] == 'X' and commit_unit == 'X' and not rules.late_commit)
    first = delayed and new_allowed and not same_unit_commit
    fresh_first = False
    if rules.fresh_first and not delayed and new_allowed and not same_unit_commit:
        # A slot taken from the port register now would leave that operation
        # to meet a reserved slot in one of the next two cycles.
        if reserved[2] or reserved[1]:
            first = True
            fresh_first = True

    select_commit = commit_issuable and not first
    select_install = (not select_commit) and (not first) and install_allowed
    select_replay = (not select_commit) and (not first) and (not install_allowed) and replay is not None

    issue_commit = select_commit
    issue_install = select_install
    issue_replay = select_replay and replay_allowed
    issue_new = new_allowed and (first or ((not select_commit) and (not install_allowed) and replay is None))

    # Stage 1 effects
    must_wait = issue_new and candidate[1] == 'X' and any(recent_x)
    read_tags = issue_install or issue_replay or issue_new
    drain = pending and not read_tags

    if issue_new and candidate[0] == 'L' and not must_wait:
        report['hits'] += 1
        age = candidate[3]
        report['hit_age_max'] = max(report['hit_age_max'], age)
        if age > HIT_ISSUE_AGE:
            report['late_hits'] += 1
            if not report['lenient']:
                return None, 'hit responds %d cycles after acceptance' % (age + 3)
        if candidate[1] == 'X':
            for unit, completion_age in completions_in_flight(completion_port, journal, reading, queue):
                if unit == 'X' and completion_age - age >= VISIBLE_CYCLES:
                    return None, 'lookup accepted %d cycles after a completion passes its commit' % (completion_age - age)

    if issue_commit:
        unit, completion_age = queue[0]
        report['commits'] += 1
        report['commit_age_max'] = max(report['commit_age_max'], completion_age)
        if unit == 'X':
            for entry in ([port] if port is not None else []) + list(skid):
                if entry[0] == 'L' and entry[1] == 'X' and entry[3] > completion_age:
                    return None, 'commit passes a lookup accepted before its completion'

    if issue_install:
        report['install_wait_max'] = max(report['install_wait_max'], install)
    if issue_replay:
        report['replay_wait_max'] = max(report['replay_wait_max'], replay[3])

    reserve = issue_install or (issue_replay and replay[0] == 'W') or (issue_new and candidate[0] == 'W' and not must_wait)
    if issue_install:
        tag_write = True
    elif issue_replay:
        tag_write = replay[0] == 'W' and replay[2]
    elif issue_new:
        tag_write = candidate[0] == 'W' and candidate[2] and not must_wait
    else:
        tag_write = False
    continues = issue_commit or issue_install or issue_replay or (issue_new and not must_wait)
    slot = (tag_write, 'X' if (issue_new and candidate[1] == 'X') else 'O') if continues else None

    # Tag write buffer: stage 4 enters at the end of the cycle
    next_buffer = tag_buffer - (1 if drain else 0)
    if pipe[2] is not None and pipe[2][0]:
        next_buffer += 1
    if next_buffer > rules.tag_depth:
        return None, 'tag write buffer overflows'
    report['tag_buffer_max'] = max(report['tag_buffer_max'], next_buffer)
    next_pipe = (slot, pipe[0], pipe[1])
    next_reserved = (reserve, reserved[0], reserved[1], reserved[2])
    next_recent_x = (issue_new and candidate[1] == 'X', recent_x[0], recent_x[1])

    # Completion journal and commit queue
    take = 1 if issue_commit else 0
    journal_count = len(journal)
    queue_count = len(queue)
    waiting = len(journal) + (1 if reading is not None else 0) + len(queue)
    completion_read = journal_count != 0 and (queue_count - take + (1 if reading is not None else 0)) <= 1
    bypass = completion_port is not None and journal_count == 0 and reading is None and queue_count != 2
    write = completion_port is not None and not bypass
    commit_coming = (completion_read or bypass or (queue_count == 2 and not take) or
                     (queue_count == 1 and reading is not None and not take))

    next_queue = list(queue[take:])
    if reading is not None:
        next_queue.append(reading)
    if bypass:
        next_queue.append(completion_port)
    next_reading = journal[0] if completion_read else None
    next_journal = list(journal[1:] if completion_read else journal)
    if write:
        next_journal.append(completion_port)
    port_before = waiting - (1 if (take and waiting != 0) else 0)

    # Intake
    pop = issue_new and delayed
    push = port is not None and not (issue_new and not delayed)
    next_skid = []
    for entry in skid[1:] if pop else skid:
        before = entry[4] - 1 if (take and entry[4] != 0) else entry[4]
        next_skid.append(entry[:4] + (before,))
    if push:
        next_skid.append(port[:4] + (port_before,))
    if len(next_skid) > 2:
        return None, 'skid buffer overflows'
    ready_next = (len(next_skid) + (1 if op_ready else 0)) <= 1 and not commit_coming
    if rules.ready_ahead and reserved[1]:
        # The slot after next is reserved, so no operation is taken now
        ready_next = False
    # An install or replay passed by a fresh operation keeps the port closed
    # until it has issued.
    source_passed = fresh_first and issue_new and (install_allowed or replay is not None)
    source_left = (install is not None and not issue_install) or (replay is not None and not issue_replay)
    next_passed = (passed or source_passed) and source_left and rules.fresh_first
    if next_passed:
        ready_next = False
    if rules.late_commit:
        # A completion taken five or more cycles ago is still short of stage 1
        for unit, completion_age in list(next_journal) + next_queue + ([next_reading] if next_reading else []):
            if completion_age >= VISIBLE_CYCLES - 1:
                ready_next = False

    next_port = None
    if op_ready and offered is not None:
        kind, unit, displaces = offered
        next_port = (kind, unit, displaces, 0, 0)

    def older(entry):
        if entry[0] == 'L':
            return entry[:3] + (cap(entry[3] + 1), entry[4])
        return entry[:3] + (0, entry[4])

    next_skid = tuple(older(entry) for entry in next_skid)
    if next_port is not None:
        next_port = older(next_port)

    next_install = None
    if install is not None and not issue_install:
        next_install = install + 1
        if next_install > rules.starve:
            return None, 'install waits more than %d cycles' % rules.starve
    next_replay = None
    if replay is not None and not issue_replay:
        next_replay = replay[:3] + (replay[3] + 1,)
        if next_replay[3] > rules.starve:
            return None, 'replay waits more than %d cycles' % rules.starve

    def aged(entry):
        return (entry[0], cap(entry[1] + 1))

    next_completion_port = (completion, 1) if completion is not None else None
    next_journal = tuple(aged(entry) for entry in next_journal)
    next_reading = aged(next_reading) if next_reading is not None else None
    next_queue = tuple(aged(entry) for entry in next_queue)
    for entry in next_queue:
        if entry[1] >= AGE_CAP:
            return None, 'commit waits %d cycles' % AGE_CAP

    next_state = (ready_next, next_port, next_skid, next_reserved, next_pipe, next_buffer, next_install, next_replay,
                  next_completion_port, next_journal, next_reading, next_queue, issue_commit is False and commit_valid,
                  next_recent_x, installs_left, replays_left, next_passed)
    return next_state, None


def completions_in_flight(completion_port, journal, reading, queue):
    entries = list(journal) + list(queue)
    if completion_port is not None:
        entries.append(completion_port)
    if reading is not None:
        entries.append(reading)
    return entries


def outstanding(state):
    completion_port, journal, reading, queue = state[8], state[9], state[10], state[11]
    return len(completions_in_flight(completion_port, journal, reading, queue))


def input_choices(state, config):
    ops = [None]
    if state[0]:
        ops += config.ops
    completions = [None]
    if outstanding(state) < config.completions:
        completions += config.completion_units
    installs = [False]
    if state[14] > 0 and state[6] is None:
        installs.append(True)
    replays = [None]
    if state[15] > 0 and state[7] is None:
        replays += [('L', 'O', False), ('W', 'O', False), ('W', 'O', True)]
    for op in ops:
        for completion in completions:
            for install in installs:
                for replay in replays:
                    yield (op, completion, install, replay)


def new_report():
    return {'lenient': False, 'late_hits': 0, 'hits': 0, 'hit_age_max': 0, 'commits': 0, 'commit_age_max': 0, 'install_wait_max': 0,
            'replay_wait_max': 0, 'tag_buffer_max': 0}


def search(rules, config):
    report = new_report()
    start = initial_state(config.installs, config.replays)
    parent = {start: None}
    frontier = deque([(start, 0)])
    depth_reached = 0
    while frontier:
        state, depth = frontier.popleft()
        depth_reached = max(depth_reached, depth)
        if config.depth and depth >= config.depth:
            continue
        for inputs in input_choices(state, config):
            next_state, error = step(state, inputs, rules, report)
            if error is not None:
                trace = [inputs]
                node = state
                while parent[node] is not None:
                    node, taken = parent[node]
                    trace.append(taken)
                trace.reverse()
                return report, len(parent), depth_reached, error, trace
            if next_state not in parent:
                parent[next_state] = (state, inputs)
                frontier.append((next_state, depth + 1))
    return report, len(parent), depth_reached, None, None


def describe(inputs):
    op, completion, install, replay = inputs
    words = []
    if op is not None:
        kind, unit, displaces = op
        name = {'L': 'lookup', 'W': 'displacing write' if displaces else 'write'}[kind]
        words.append('%s of %s offered' % (name, unit))
    if completion is not None:
        words.append('completion of %s' % completion)
    if install:
        words.append('install ready')
    if replay is not None:
        kind, unit, displaces = replay
        words.append('replay of a %s' % {'L': 'lookup', 'W': 'displacing write' if displaces else 'write'}[kind])
    return ', '.join(words) if words else 'nothing'


# Throughput: the front end offers the next operation of a periodic pattern in
# every cycle, and the back end a completion every few cycles.
def rate(rules, pattern, completion_period, cycles, warm):
    report = new_report()
    report['lenient'] = True
    state = initial_state()
    index = 0
    accepted = {'L': 0, 'W': 0}
    commits_before = 0
    accepted_before = None
    for cycle in range(cycles):
        if cycle == warm:
            accepted_before = dict(accepted)
            commits_before = report['commits']
        op = pattern[index % len(pattern)]
        completion = 'O' if completion_period and cycle % completion_period == 0 else None
        if completion is not None and outstanding(state) >= 3:
            completion = None
        if state[0]:
            index += 1
            accepted[op[0]] += 1
        state, error = step(state, (op, completion, False, None), rules, report)
        if error is not None:
            return None, error
    lookups = accepted['L'] - accepted_before['L']
    writes = accepted['W'] - accepted_before['W']
    commits = report['commits'] - commits_before
    work = lookups + 2 * writes + commits
    return (cycles - warm, work, lookups, writes, commits, report['late_hits'], report['hit_age_max'] + 3), None


class Config:
    def __init__(self, name, ops, completions, completion_units, installs, replays, depth):
        self.name = name
        self.ops = ops
        self.completions = completions
        self.completion_units = completion_units
        self.installs = installs
        self.replays = replays
        self.depth = depth


ALL_OPS = [('L', 'X', False), ('L', 'O', False), ('W', 'X', False), ('W', 'O', False), ('W', 'X', True), ('W', 'O', True)]
OTHER_OPS = [('L', 'O', False), ('W', 'O', False), ('W', 'O', True)]

# installs and replays give the number that may arrive in one sequence
CONFIGS = [
    Config('lookups and displacing writes', [('L', 'O', False), ('W', 'O', True)], 0, [], 0, 0, 0),
    Config('lookups and fill installs', [('L', 'O', False)], 0, [], 2, 0, 0),
    Config('operations and completions', ALL_OPS, 2, ['X', 'O'], 0, 0, 0),
    Config('operations, installs and replays', OTHER_OPS, 0, [], 4, 2, 0),
    Config('operations, completions, installs and replays', [('L', 'O', False), ('W', 'O', True), ('L', 'X', False)], 1,
           ['X'], 1, 1, 0),
]

PATTERNS = [
    ('W',), ('Wd',), ('L', 'W'), ('L', 'Wd'), ('W', 'W', 'L'), ('Wd', 'Wd', 'L'), ('Wd', 'L', 'L'),
    ('W', 'L', 'L', 'L'), ('Wd', 'Wd', 'L', 'L'), ('W', 'Wd', 'L', 'W', 'L'), ('Wd', 'L', 'Wd', 'L', 'L', 'L'),
    ('L',),
]


def pattern_ops(pattern):
    table = {'L': ('L', 'O', False), 'W': ('W', 'O', False), 'Wd': ('W', 'O', True)}
    return [table[name] for name in pattern]


# The cases of the bench's hit-bound test: hits offered in every cycle, with one
# or two displacing writes, or two installs, in consecutive stage-1 cycles.
DIRECTED = [
    ('one displacing write', [('W', 'O', True)], 0),
    ('two displacing writes', [('W', 'O', True), ('W', 'O', True)], 0),
    ('two installs', [], 2),
]


def directed(rules, writes, installs):
    report = new_report()
    report['lenient'] = True
    state = initial_state(installs, 0)
    queue = list(writes)
    for cycle in range(40):
        op = ('L', 'O', False)
        if cycle >= 4 and queue:
            op = queue[0]
        if state[0] and cycle >= 4 and queue:
            queue.pop(0)
        install = installs > 0 and cycle in (8, 9) and state[6] is None and state[14] > 0
        state, error = step(state, (op, None, install, None), rules, report)
        if error is not None:
            return None, error
    return report['hit_age_max'] + 3, None


def run(rules, label, out):
    failed = False
    out.write('%s rules\n' % label)
    for name, writes, installs in DIRECTED:
        worst, error = directed(rules, writes, installs)
        if error is not None:
            failed = True
            out.write('  case %s: FAIL: %s\n' % (name, error))
        else:
            if worst > HIT_ISSUE_AGE + 3:
                failed = True
            out.write('  case %s among hits in every cycle: worst hit %d cycles\n' % (name, worst))
    for config in CONFIGS:
        if rules.only and config.name not in rules.only:
            continue
        report, states, depth, error, trace = search(rules, config)
        result = 'pass' if error is None else 'FAIL: ' + error
        out.write('  search, %s: %s, %d states, depth %d\n' % (config.name, result, states, depth))
        out.write('    worst: hit issue %d cycles after acceptance (response after %d), commit %d cycles after '
                  'its completion, install wait %d, replay wait %d, tag writes queued %d\n' %
                  (report['hit_age_max'], report['hit_age_max'] + 3, report['commit_age_max'],
                   report['install_wait_max'], report['replay_wait_max'], report['tag_buffer_max']))
        if error is not None:
            failed = True
            out.write('    shortest failing sequence, one line per cycle from reset:\n')
            for cycle, inputs in enumerate(trace):
                out.write('      %2d: %s\n' % (cycle, describe(inputs)))
    for pattern in PATTERNS:
        for period in (0, 8, 5):
            figures, error = rate(rules, pattern_ops(pattern), period, 4000, 1000)
            if error is not None:
                failed = True
                out.write('  rate %s, completion every %s: FAIL: %s\n' % ('-'.join(pattern), period or 'never', error))
                continue
            cycles, work, lookups, writes, commits, late, worst = figures
            short = cycles - work
            verdict = 'rate met' if short <= 0 else 'rate SHORT by %d' % short
            if late:
                verdict += ', %d hits late (worst %d cycles)' % (late, worst)
            if short > 0 or late:
                failed = True
            out.write('  rate %-14s completion every %-5s: %4d lookups, %4d writes, %3d commits in %d cycles, '
                      'work %d, %s\n' % ('-'.join(pattern), period or 'never', lookups, writes, commits, cycles, work,
                                        verdict))
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rules', choices=['current', 'proposed', 'both'], default='both')
    parser.add_argument('--starve', type=int, default=40)
    parser.add_argument('--only', action='append', help='run only the search of this name')
    parser.add_argument('--no-ready-ahead', action='store_true')
    parser.add_argument('--no-fresh-first', action='store_true')
    parser.add_argument('--no-late-commit', action='store_true')
    args = parser.parse_args()

    current_failed = None
    proposed_failed = None
    if args.rules in ('current', 'both'):
        rules = Rules(False)
        rules.starve = args.starve
        rules.only = args.only
        current_failed = run(rules, 'Current', sys.stdout)
    if args.rules in ('proposed', 'both'):
        rules = Rules(True, ready_ahead=not args.no_ready_ahead, fresh_first=not args.no_fresh_first,
                      late_commit=not args.no_late_commit)
        rules.starve = args.starve
        rules.only = args.only
        proposed_failed = run(rules, 'Proposed', sys.stdout)
    if args.rules == 'both':
        ok = current_failed and not proposed_failed
        print('RESULT %s: current rules %s, proposed rules %s' % ('PASS' if ok else 'FAIL',
              'fail' if current_failed else 'pass', 'fail' if proposed_failed else 'pass'))
        return 0 if ok else 1
    failed = current_failed if args.rules == 'current' else proposed_failed
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
