#!/usr/bin/env python3
"""Register model of revisions A0 and B0"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.environ.get("MODEL_ROOT", ROOT))

from model import registers  # noqa: E402
from model.registers import ID, IDENTITY, SCRATCH, SPILL_STALL, STATUS, TopRegisters  # noqa: E402

results = []


def check(name, condition):
    results.append(bool(condition))
    print("  %s: %s" % ("pass" if condition else "FAIL", name))


def test_a0():
    print("revision A0")
    top = TopRegisters()
    check("A0 is the default revision", top.revision == "A0")
    check("ID reads 0x4C445043", top.read(ID) == IDENTITY)
    check("STATUS packs queued and slots", top.read(STATUS, queued=11, slots_used=16) == 0x10B)
    top.write(SCRATCH, 0x12345678)
    check("SCRATCH holds a write", top.read(SCRATCH) == 0x12345678)
    top.cycle(stalls=(0, 3))
    check("A0 has no spill stall register", SPILL_STALL not in registers.register_map("A0"))
    check("A0 reads 0 at 0x0003 after stalls", top.read(SPILL_STALL) == 0)
    top.decoder_reset()
    check("decoder reset clears SCRATCH", top.read(SCRATCH) == 0)


def test_b0():
    print("revision B0")
    top = TopRegisters("B0")
    check("SPILL_STALL is W1C at 0x0003", registers.register_map("B0")[SPILL_STALL].access == "W1C")
    check("SPILL_STALL resets to 0", top.read(SPILL_STALL) == 0)
    top.cycle(stalls=(2,))
    check("a stall of core 2 sets bit 2", top.read(SPILL_STALL) == 0x4)
    for _ in range(5):
        top.cycle()
    check("the bit stays set without stalls", top.read(SPILL_STALL) == 0x4)
    top.cycle(stalls=(0, 1))
    check("stalls of cores 0 and 1 add bits 0 and 1", top.read(SPILL_STALL) == 0x7)
    top.write(SPILL_STALL, 0x0)
    check("writing 0 clears nothing", top.read(SPILL_STALL) == 0x7)
    top.write(SPILL_STALL, 0x2)
    check("writing 1 to bit 1 clears only bit 1", top.read(SPILL_STALL) == 0x5)
    top.write(SPILL_STALL, 0x5, stalls=(0,))
    check("a stall in the clearing cycle keeps its bit", top.read(SPILL_STALL) == 0x1)
    top.write(SPILL_STALL, 0xFFFFFFFF)
    check("writing all ones clears every bit", top.read(SPILL_STALL) == 0)
    top.cycle(stalls=(3,))
    top.decoder_reset()
    check("decoder reset clears SPILL_STALL", top.read(SPILL_STALL) == 0)
    check("value of the cores that stalled", registers.spill_stall_value((1, 3)) == 0xA)
    check("an unmapped address reads 0", top.read(0x0004) == 0)
    check("a write returns 0", top.write(SPILL_STALL, 1) == 0)


def test_revision_names():
    print("revision names")
    try:
        TopRegisters("B1")
        refused = False
    except ValueError:
        refused = True
    check("an unknown revision is refused", refused)


def main():
    test_a0()
    test_b0()
    test_revision_names()
    failed = results.count(False)
    print("register model: %d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
