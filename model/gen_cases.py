#!/usr/bin/env python3
"""Write the bench's case files into tests/cases/ (python3 model/gen_cases.py)."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bpu_model import Branch, DrainedModel, Program  # noqa: E402

BASE = 0x0000_4000_0000
HEADER_WORDS = 17
ALWAYS = (1, 1)
NEVER = (0, 1)


def byte_address(block, slot=0):
    return (block << 5) | (slot << 2)


def block_of(sf, tag=BASE >> 14):
    return (tag << 9) | sf


class Builder:
    def __init__(self):
        self.branches = []

    def branch(self, block, slot, target, behaviour):
        pattern, period = behaviour
        self.branches.append(Branch(block, slot, target, pattern, period))


def once(count):
    """Taken on the given visit only, within a period of 64."""
    return 1 << (count - 1), 64


def pseudo_random(seed, period):
    rng = random.Random(seed)
    return sum(rng.randint(0, 1) << i for i in range(period)), period


# Programs

def mix_program():
    b = Builder()
    lht_a = block_of(0x010)
    lht_b = block_of(0x050)
    reread = block_of(0x0C4)
    reread_early = block_of(0x15A)
    reread_late = block_of(0x0E8)
    start = block_of(0x040)
    p0 = block_of(0x0A0)
    rare = block_of(0x130)
    middle = block_of(0x1C5)
    junk = block_of(0x0F0)

    # Two blocks in fields 0 and 1 of one local-history row. Only block b's
    # own history can predict its pattern.
    b.branch(lht_a, 4, byte_address(reread), once(10))
    b.branch(lht_a, 7, byte_address(lht_b), ALWAYS)
    b.branch(lht_b, 3, byte_address(lht_a), (0b011, 3))
    b.branch(lht_b + 1, 7, byte_address(lht_a), ALWAYS)

    # The slot 2 branch turns taken before the predicted exit in slot 5, so
    # its counters are read again, and they decide its next prediction.
    b.branch(reread, 2, byte_address(reread_early), (0b1111011101, 13))
    b.branch(reread, 5, byte_address(reread_late), (0b111011, 6))
    b.branch(reread + 1, 7, byte_address(reread), ALWAYS)
    b.branch(reread_early, 3, byte_address(start), once(40))
    b.branch(reread_early, 7, byte_address(reread), ALWAYS)
    b.branch(reread_late, 7, byte_address(reread), ALWAYS)

    # fall-through run of six blocks, then back to the loop
    b.branch(start + 6, 7, byte_address(p0), ALWAYS)

    # two branches in one block, the earlier one turning taken now and then
    b.branch(p0, 2, byte_address(rare), (0b100000, 6))
    b.branch(p0, 5, byte_address(middle, 3), ALWAYS)

    # entered at slot 3, so the taken branch in slot 1 must be ignored
    b.branch(middle, 1, byte_address(junk), ALWAYS)
    b.branch(middle, 6, byte_address(start), (0b1000, 4))
    b.branch(middle, 7, byte_address(p0), ALWAYS)

    # a not-taken exit now and then
    b.branch(rare + 1, 0, byte_address(p0), (0b1110111, 7))
    b.branch(rare + 1, 7, byte_address(p0), ALWAYS)

    # Ring reached only by the retire flush of the third part. Each block's
    # slot 5 branch goes where its slot 7 exit goes, so the path and the
    # global history stay the same and each slot keeps one counter per table.
    # The branches alternate, so slot 5 is predicted taken with a global
    # counter of 2 and falls through, at times in the third block after a
    # redirect. Entries held by the lag re-read their counters in turn.
    tag = (BASE >> 14) + 2
    ring = [block_of(sf, tag) for sf in (0x034, 0x0B8, 0x14C)]
    for i, block in enumerate(ring):
        successor = byte_address(ring[(i + 1) % len(ring)])
        b.branch(block, 5, successor, (0b01, 2))
        b.branch(block, 7, successor, ALWAYS)
    program = Program(byte_address(lht_a), b.branches)
    program.move_target = byte_address(ring[0])
    return program


def global_program():
    b = Builder()
    y = block_of(0x060)
    y_taken = block_of(0x111)
    x = block_of(0x1A2)
    z = block_of(0x0D3)
    pattern = pseudo_random(7, 61)
    b.branch(y, 4, byte_address(y_taken), pattern)
    b.branch(y_taken, 7, byte_address(x), ALWAYS)
    b.branch(y + 1, 7, byte_address(x), ALWAYS)
    b.branch(x, 3, byte_address(z), pattern)
    b.branch(x + 1, 7, byte_address(y), ALWAYS)
    b.branch(z, 7, byte_address(y), ALWAYS)
    return Program(byte_address(y), b.branches)


def move_program():
    b = Builder()
    sfs = [0x021, 0x0B4, 0x146, 0x07A, 0x1E8, 0x0C9]
    blocks = [block_of(sf) for sf in sfs]
    slots = [7, 6, 7, 5, 4, 7]
    for i, block in enumerate(blocks):
        b.branch(block, slots[i], byte_address(blocks[(i + 1) % len(blocks)]), ALWAYS)

    # Move block 3's line from way 0 to way 2 and put another line in way 0,
    # then later empty the way that holds block 5.
    moved = blocks[3]
    other_tag = (BASE >> 14) + 5
    events = [
        (30, (moved >> 1) & 0xFF, 2, moved >> 9),
        (30, (moved >> 1) & 0xFF, 0, other_tag),
        (60, (blocks[5] >> 1) & 0xFF, 0, None),
    ]
    return Program(byte_address(blocks[0]), b.branches, events)


def workload_program():
    # One always-taken exit per block, so that every table settles
    b = Builder()
    rng = random.Random(11)
    sfs = rng.sample(range(0, 512, 2), 16)
    blocks = [block_of(sf) for sf in sfs]
    for i, block in enumerate(blocks):
        b.branch(block, rng.randint(3, 7), byte_address(blocks[(i + 1) % len(blocks)]), ALWAYS)
    # A one-block loop off the ring, reached only by a retire flush. Its own
    # commits write the line-predictor row that its next pointer reads.
    loop = block_of(0x1F7, (BASE >> 14) + 1)
    b.branch(loop, 7, byte_address(loop), ALWAYS)

    # Local-history loop off the ring, also reached by a flush. Blocks a and b
    # share one local-history row and c and d another (fields 0 and 1), and
    # the loop reads each row in two cycles in a row, so their writes wait and
    # merge in the row buffer. Block b's exit follows a pattern that only its
    # own history predicts. The others always leave at slot 7, and a history
    # that is lost or lands in the wrong field moves them to an untrained
    # counter. Either shows as a mispredict.
    tag = (BASE >> 14) + 1
    loop_blocks = [block_of(sf, tag) for sf in (0x11A, 0x15A, 0x12C, 0x16C)]
    for i, block in enumerate(loop_blocks):
        successor = byte_address(loop_blocks[(i + 1) % 4])
        b.branch(block, 7, successor, (0b1101011, 7) if i == 1 else ALWAYS)
    b.branch(loop_blocks[1] + 1, 7, byte_address(loop_blocks[2]), ALWAYS)
    lht_a = loop_blocks[0]

    # Pair loop off the ring, also reached by a flush. Block x leaves at slot 7
    # to y when taken and falls through to x + 1 when not, and y and x + 1
    # both go back to x, so after a taken exit x is read again while its last
    # instance, two records older, has not yet written its history. Its exit
    # follows a pattern that only its own history predicts.
    tag = (BASE >> 14) + 2
    pair_x = block_of(0x0A4, tag)
    pair_y = block_of(0x0E8, tag)
    b.branch(pair_x, 7, byte_address(pair_y), (0b1101011, 7))
    b.branch(pair_x + 1, 7, byte_address(pair_x), ALWAYS)
    b.branch(pair_y, 7, byte_address(pair_x), ALWAYS)

    program = Program(byte_address(blocks[0]), b.branches)
    program.local_loop = lht_a
    program.pair_loop = pair_x
    return program


def random_program(seed):
    b = Builder()
    rng = random.Random(seed)
    chains = []
    used = set()
    for _ in range(14):
        length = rng.randint(1, 3)
        while True:
            sf = rng.randrange(0, 512 - length)
            tag = (BASE >> 14) + rng.randint(0, 5)
            if not any((tag, sf + i) in used for i in range(length)):
                break
        for i in range(length):
            used.add((tag, sf + i))
        chains.append([block_of(sf + i, tag) for i in range(length)])
    starts = [chain[0] for chain in chains]
    for chain in chains:
        for i, block in enumerate(chain):
            last = i == len(chain) - 1
            slots = sorted(rng.sample(range(7 if last else 8), rng.randint(0, 2)))
            for slot in slots:
                kind = rng.random()
                if kind < 0.3:
                    behaviour = ALWAYS
                elif kind < 0.5:
                    behaviour = NEVER
                else:
                    behaviour = pseudo_random(rng.random(), rng.randint(2, 40))
                target = rng.choice(starts)
                b.branch(block, slot, byte_address(target, rng.choice([0, 0, 0, 2, 5])), behaviour)
            if last:
                b.branch(block, 7, byte_address(rng.choice(starts)), ALWAYS)
    return Program(byte_address(starts[0]), b.branches)


# Case file

def mask64(value):
    return value & ((1 << 64) - 1)


def write_case(name, program, model=None):
    words = []
    branches = program.branches
    events = program.cache_events
    header = [0x4B42505543415345, len(branches), program.start, len(events)]
    if model is not None:
        header += [len(model.pointers), len(model.decodes), len(model.mispredicts),
                   len(model.flushes), model.badways, model.commits, model.overrides]
    else:
        header += [0] * 7
    header += [getattr(program, "switch_commits", 0), getattr(program, "switch_mode", 0),
               getattr(program, "local_loop", 0), getattr(program, "move_commits", 0),
               getattr(program, "move_target", 0), getattr(program, "pair_loop", 0)]
    words += header + [0] * (HEADER_WORDS - len(header))
    for branch in branches:
        words += [branch.block, branch.slot | (branch.period << 8), branch.target, branch.pattern]
    for commits, index, way, tag in events:
        valid = 0 if tag is None else 1
        words += [commits, (tag or 0) | (way << 40) | (index << 44) | (valid << 52)]
    if model is not None:
        for kind, address, way, restart in model.pointers:
            words.append(address | (way << 43) | (kind << 45) | (restart << 47))
        for index, entry, mask, kind, sf, way in model.decodes:
            words.append(mask | (entry << 8) | (index << 12) | (sf << 20) | (way << 29) | (kind << 32))
        for index, slot, taken in model.mispredicts:
            words.append(slot | (taken << 3) | (index << 4))
        for target, refetch in model.flushes:
            words.append(target | (refetch << 48))
    path = os.path.join("tests", "cases", name + ".hex")
    with open(path, "w") as out:
        out.write("// generated by python3 model/gen_cases.py, do not edit\n")
        for word in words:
            out.write("%016x\n" % mask64(word))
    return path


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    # name, program, commits, (commit, ring mode, commit lag) of the switch,
    # and (commit, ring mode, commit lag) of the move to the program's move target
    drained = [
        ("mix", mix_program, 1000, (400, 0b100, 8), (800, 0b100, 8)),
        ("global", global_program, 400, (200, 0b010, 5), None),
        ("move", move_program, 100, None, None),
    ]
    for name, build, commits, switch, move in drained:
        program = build()
        if move is not None:
            move = (move[0], program.move_target, move[1], move[2])
        model = DrainedModel(build(), commits, switch, move).run()
        if switch is not None:
            program.switch_commits = switch[0]
            program.switch_mode = switch[1] | (switch[2] << 8)
        if move is not None:
            program.move_commits = move[0] | (move[2] << 32) | (move[3] << 40)
        path = write_case(name, program, model)
        print("%s: %d pointers, %d blocks, %d mispredicts, %d overrides, %d flushes, %d bad ways"
              % (path, len(model.pointers), len(model.decodes), len(model.mispredicts),
                 model.overrides, len(model.flushes), model.badways))
    for name, build in [("workload", workload_program),
                        ("random1", lambda: random_program(1)),
                        ("random2", lambda: random_program(2))]:
        print(write_case(name, build()))


if __name__ == "__main__":
    main()
