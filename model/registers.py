"""Top register map"""

from dataclasses import dataclass

REVISIONS = ("A0", "B0")
CORES = 4
IDENTITY = 0x4C445043

ID = 0x0000
STATUS = 0x0001
SCRATCH = 0x0002
SPILL_STALL = 0x0003


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    access: str
    reset: int
    mask: int
    revision: str = "A0"


# Access RO is read-only, RW read-write, W1C read with every bit cleared by writing 1 to it
REGISTERS = (
    Register("ID", ID, "RO", IDENTITY, 0xFFFFFFFF),
    Register("STATUS", STATUS, "RO", 0, 0x1FF),
    Register("SCRATCH", SCRATCH, "RW", 0, 0xFFFFFFFF),
    Register("SPILL_STALL", SPILL_STALL, "W1C", 0, (1 << CORES) - 1, "B0"),
)


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError("revision %r is not one of %s" % (revision, ", ".join(REVISIONS)))


def register_map(revision="A0"):
    """Registers of the top in a revision, by address."""
    check_revision(revision)
    first = REVISIONS.index
    return {register.address: register for register in REGISTERS if first(register.revision) <= first(revision)}


def spill_stall_value(stalled_cores):
    """SPILL_STALL as read when exactly the cores given raised a spill stall since the last clear."""
    value = 0
    for core in stalled_cores:
        if not 0 <= core < CORES:
            raise ValueError("core %r out of range" % (core,))
        value |= 1 << core
    return value


class TopRegisters:
    """The top's registers, one clk_dec cycle at a time.

    The model can't tell when a core raises a spill stall, so the caller passes the stalls it observed
    (eco_out[0] of each core) to cycle(). Reads and writes are the accesses of the register file, which takes
    a register access in one cycle.
    """

    def __init__(self, revision="A0"):
        check_revision(revision)
        self.revision = revision
        self.registers = register_map(revision)
        self.decoder_reset()

    def decoder_reset(self):
        self.scratch = 0
        self.spill_stall = 0

    def cycle(self, stalls=(), write=None):
        """One cycle: the spill stalls of the cores listed and an optional write (address, data).

        A stall and a clear of the same bit in one cycle leave the bit set, so no stall is lost.
        """
        if write is not None:
            address, data = write
            self._write(address, data)
        if self.revision != "A0":
            self.spill_stall |= spill_stall_value(stalls)

    def _write(self, address, data):
        register = self.registers.get(address)
        if register is None or register.access == "RO":
            return
        if register.name == "SCRATCH":
            self.scratch = data & register.mask
        elif register.name == "SPILL_STALL":
            self.spill_stall &= ~data & register.mask

    def write(self, address, data, stalls=()):
        """Write in one cycle; a write returns 0 as its read data."""
        self.cycle(stalls, (address, data))
        return 0

    def read(self, address, queued=0, slots_used=0):
        """Read data of an address; queued and slots_used are the STATUS fields at the time."""
        register = self.registers.get(address)
        if register is None:
            return 0
        if register.name == "ID":
            return IDENTITY
        if register.name == "STATUS":
            return (queued & 0xF) | (slots_used & 0x1F) << 4
        if register.name == "SCRATCH":
            return self.scratch
        return self.spill_stall
