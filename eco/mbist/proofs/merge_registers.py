# Register merge of a mutant miter

# Run by eco/mbist/proofs/prove.sh as 'yosys -y' for the engine dprove, with
# the script that builds the miter in PROOF_PREP, the script that writes the
# prover's model in PROOF_SAT, the registers that the mutant may load
# differently in PROOF_UNEQUAL and those that agree under a condition in
# PROOF_AGREE.
#
# Each register of the mutant design that has a namesake in the original is
# fed from the original's register, and an assertion requires both next
# values to be equal. The prover thus runs over states in which those
# registers agree, and the assertion keeps them agreeing from the start of
# zeros on. Logic of both designs that then sees the same inputs merges, so
# only the cone of the mutant is left for the solver.
#
# An entry 'REGISTER=CONDITION' of PROOF_AGREE names registers that agree
# wherever the original's CONDITION wire is high (one bit, or one bit for
# each register bit; '{}' stands for the first index in the register's
# name). An assertion requires the mutant's own value to match there, and
# the mutant's logic reads the original's value where the condition holds,
# which that assertion makes exact.

import fnmatch
import os
import re

from pyosys import libyosys as ys

design = ys.Design()
ys.run_pass("script " + os.environ["PROOF_PREP"], design)
miter = design.top_module()
unequal = os.environ.get("PROOF_UNEQUAL", "").split()
agree = [entry.split("=", 1) for entry in os.environ.get("PROOF_AGREE", "").split()]

Q = ys.IdString("\\Q")
D = ys.IdString("\\D")


# name a register bit by its wire and offset, without the design's prefix
def bit_name(bit, prefix):
    if bit.wire is None:
        return None
    name = bit.wire.name.str()
    if not name.startswith("\\" + prefix + "."):
        return None
    return (name[len(prefix) + 2:], bit.offset)


def is_unequal(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in unequal)


# find the original's condition bit for a register bit, if it agrees under one
def condition_bit(name, offset, width):
    for pattern, condition in agree:
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        index = None
        match = re.search(r"\[(\d+)\]", name)
        if "{}" in condition:
            condition = condition.replace("{}", match.group(1))
        select = re.fullmatch(r"(.*)\[(\d+)\]", condition)
        if select and miter.wire(ys.IdString("\\gold." + condition)) is None:
            condition, index = select.group(1), int(select.group(2))
        wire = miter.wire(ys.IdString("\\gold." + condition))
        if wire is None:
            raise RuntimeError("no condition wire gold." + condition)
        if index is None:
            index = 0 if wire.width == 1 else offset
            if wire.width not in (1, width):
                raise RuntimeError("condition gold.%s has %d bits for %s" % (condition, wire.width, name))
        return ys.SigBit(wire, index)
    return None


# find the original's register bits
registers = [cell for cell in miter.cells_.values() if cell.type.str() in ("$dff", "$ff")]
original = {}
for cell in registers:
    for index, bit in enumerate(cell.getPort(Q).to_sigbit_vector()):
        key = bit_name(bit, "gold")
        if key is not None:
            original[key] = (cell, index)

# feed each mutant register bit from its namesake and compare the next values
next_original = ys.SigSpec()
next_mutant = ys.SigSpec()
held_original = ys.SigSpec()
held_mutant = ys.SigSpec()
held_condition = ys.SigSpec()
merged = 0
agreeing = 0
kept = 0
for number, cell in enumerate(registers):
    bits = cell.getPort(Q).to_sigbit_vector()
    if not any(bit_name(bit, "gate") for bit in bits):
        continue
    loose = miter.addWire(ys.IdString("$merge_loose_%d" % number), len(bits))
    data = cell.getPort(D).to_sigbit_vector()
    cell.setPort(Q, ys.SigSpec(loose))
    for index, bit in enumerate(bits):
        key = bit_name(bit, "gate")
        target = ys.SigSpec()
        target.append(bit)
        condition = None
        if key is not None and key in original:
            condition = condition_bit(key[0], key[1], bit.wire.width)
        if condition is not None:
            source_cell, source_index = original[key]
            source = ys.SigSpec(source_cell.getPort(Q).to_sigbit_vector()[source_index], 1)
            own = ys.SigSpec(ys.SigBit(loose, index), 1)
            miter.addMux(ys.IdString("$merge_read_%d_%d" % (number, index)), own, source,
                         ys.SigSpec(condition, 1), target)
            held_original.append(source_cell.getPort(Q).to_sigbit_vector()[source_index])
            held_mutant.append(ys.SigBit(loose, index))
            held_condition.append(condition)
            agreeing += 1
        elif key is not None and key in original and not is_unequal(key[0]):
            source_cell, source_index = original[key]
            miter.connect(target, ys.SigSpec(source_cell.getPort(Q).to_sigbit_vector()[source_index], 1))
            next_original.append(source_cell.getPort(D).to_sigbit_vector()[source_index])
            next_mutant.append(data[index])
            merged += 1
        else:
            miter.connect(target, ys.SigSpec(ys.SigBit(loose, index), 1))
            kept += 1

same = miter.addWire(ys.IdString("$merge_same"), 1)
miter.addEq(ys.IdString("$merge_compare"), next_original, next_mutant, ys.SigSpec(same))
miter.addAssert(ys.IdString("$merge_assert"), ys.SigSpec(same), ys.SigSpec(ys.State.S1, 1))
# require each agreeing bit to match wherever its condition holds
if agreeing:
    width = held_original.size()
    differ = miter.addWire(ys.IdString("$merge_differ"), width)
    mismatch = miter.addWire(ys.IdString("$merge_mismatch"), width)
    miter.addXor(ys.IdString("$merge_agree_xor"), held_original, held_mutant, ys.SigSpec(differ))
    miter.addAnd(ys.IdString("$merge_agree_and"), ys.SigSpec(differ), held_condition, ys.SigSpec(mismatch))
    fine = miter.addWire(ys.IdString("$merge_agree"), 1)
    miter.addLogicNot(ys.IdString("$merge_agree_not"), ys.SigSpec(mismatch), ys.SigSpec(fine))
    miter.addAssert(ys.IdString("$merge_agree_assert"), ys.SigSpec(fine), ys.SigSpec(ys.State.S1, 1))
ys.log("merge_registers: %d register bits merged, %d agree under a condition, %d kept apart\n"
       % (merged, agreeing, kept))

# merge the logic that now sees the same inputs, and write the model
ys.run_pass("opt -fast", design)
ys.run_pass("stat", design)
ys.run_pass(os.environ["PROOF_SAT"], design)
