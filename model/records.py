"""Bit layouts of the match, header, hypothesis and pose records."""

from dataclasses import dataclass

MASK128 = (1 << 128) - 1


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def put(value, low, width):
    return (value & ((1 << width) - 1)) << low


def parity_bits(word):
    low = bin(word & ((1 << 64) - 1)).count("1") & 1
    high = bin((word >> 64) & ((1 << 62) - 1)).count("1") & 1
    return low | (high << 1)


def with_parity(word):
    word &= (1 << 126) - 1
    return word | (parity_bits(word) << 126)


def parity_ok(word):
    return field(word, 126, 2) == parity_bits(word)


@dataclass(frozen=True)
class Match:
    x: int
    y: int
    z: int
    bx: int
    by: int
    bz: int
    u: int
    v: int
    index: int

    def pack(self):
        word = put(self.x, 0, 18) | put(self.y, 18, 18) | put(self.z, 36, 18)
        word |= put(self.bx, 54, 13) | put(self.by, 67, 13) | put(self.bz, 80, 13)
        word |= put(self.u, 93, 11) | put(self.v, 104, 11) | put(self.index, 115, 11)
        return with_parity(word)

    @staticmethod
    def unpack(word):
        return Match(
            x=signed(field(word, 0, 18), 18),
            y=signed(field(word, 18, 18), 18),
            z=signed(field(word, 36, 18), 18),
            bx=signed(field(word, 54, 13), 13),
            by=signed(field(word, 67, 13), 13),
            bz=signed(field(word, 80, 13), 13),
            u=field(word, 93, 11),
            v=field(word, 104, 11),
            index=field(word, 115, 11),
        )


@dataclass(frozen=True)
class Header:
    ax: int
    ay: int
    az: int
    frame: int

    def pack(self):
        word = put(self.ax, 0, 16) | put(self.ay, 16, 16) | put(self.az, 32, 16)
        word |= put(self.frame, 48, 12)
        return with_parity(word)

    @staticmethod
    def unpack(word):
        return Header(
            ax=signed(field(word, 0, 16), 16),
            ay=signed(field(word, 16, 16), 16),
            az=signed(field(word, 32, 16), 16),
            frame=field(word, 48, 12),
        )

    @property
    def axis(self):
        return (self.ax, self.ay, self.az)


@dataclass(frozen=True)
class Hypothesis:
    c: int
    s: int
    tx: int
    ty: int
    tz: int

    def pack(self):
        return (put(self.c, 0, 18) | put(self.s, 18, 18) | put(self.tx, 36, 20)
                | put(self.ty, 56, 20) | put(self.tz, 76, 20))

    @staticmethod
    def unpack(word):
        return Hypothesis(
            c=signed(field(word, 0, 18), 18),
            s=signed(field(word, 18, 18), 18),
            tx=signed(field(word, 36, 20), 20),
            ty=signed(field(word, 56, 20), 20),
            tz=signed(field(word, 76, 20), 20),
        )


ZERO_POSE = Hypothesis(0, 0, 0, 0, 0)

STATUS_FOUND = 0
STATUS_NOT_MET = 1
STATUS_NO_HYPOTHESIS = 2
STATUS_TOO_FEW = 3


@dataclass(frozen=True)
class PoseRecord:
    pose: Hypothesis
    count: int
    status: int
    refined: bool = False
    truncated: bool = False
    parity: bool = False
    header: bool = False
    overflow: bool = False
    cut: bool = False
    frame: int = 0

    def pack(self):
        word = self.pose.pack()
        word |= put(self.count, 96, 12) | put(self.status, 108, 2)
        word |= put(int(self.refined), 110, 1) | put(int(self.truncated), 111, 1)
        word |= put(int(self.parity), 112, 1) | put(int(self.header), 113, 1)
        word |= put(int(self.overflow), 114, 1) | put(int(self.cut), 115, 1)
        word |= put(self.frame, 116, 12)
        return word

    @staticmethod
    def unpack(word):
        return PoseRecord(
            pose=Hypothesis.unpack(word & ((1 << 96) - 1)),
            count=field(word, 96, 12),
            status=field(word, 108, 2),
            refined=bool(field(word, 110, 1)),
            truncated=bool(field(word, 111, 1)),
            parity=bool(field(word, 112, 1)),
            header=bool(field(word, 113, 1)),
            overflow=bool(field(word, 114, 1)),
            cut=bool(field(word, 115, 1)),
            frame=field(word, 116, 12),
        )
