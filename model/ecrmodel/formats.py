"""Port formats: descriptor, tag, shard request, completion, record and rdat_info."""

from dataclasses import dataclass

KIND_ORIGINAL = 0
KIND_SURVIVOR = 1

STATUS_OK = 0
STATUS_TOO_MANY_ERASURES = 1
STATUS_SURVIVOR_DEADLINE = 2
STATUS_ABANDONED = 3
STATUS_MALFORMED = 4


def field(value, lsb, width):
    return value >> lsb & ((1 << width) - 1)


def put(value, lsb, width):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{value} does not fit in {width} bits")
    return value << lsb


@dataclass(frozen=True)
class Descriptor:
    handle: int
    first_shard: int
    last_shard: int
    first_segment: int
    segment_count: int
    parent_id: int

    def pack(self):
        return (put(self.handle, 0, 24) | put(self.first_shard, 24, 4) | put(self.last_shard, 28, 4)
                | put(self.first_segment, 32, 4) | put(self.segment_count - 1, 36, 4)
                | put(self.parent_id, 40, 16))

    @classmethod
    def unpack(cls, value):
        return cls(field(value, 0, 24), field(value, 24, 4), field(value, 28, 4),
                   field(value, 32, 4), field(value, 36, 4) + 1, field(value, 40, 16))

    def malformed(self):
        return (self.last_shard < self.first_shard or self.last_shard > 11
                or self.first_segment + self.segment_count - 1 > 15)

    def shards(self):
        return list(range(self.first_shard, self.last_shard + 1))

    def segments(self):
        return list(range(self.first_segment, self.first_segment + self.segment_count))


@dataclass(frozen=True)
class Tag:
    slot: int
    generation: int
    shard: int
    segment: int
    kind: int = KIND_ORIGINAL
    engine: int = 0
    landing_set: int = 0
    position: int = 0
    attempt: int = 0

    def pack(self):
        value = (put(self.slot, 0, 8) | put(self.generation, 8, 2) | put(self.shard, 10, 4)
                 | put(self.segment, 14, 4) | put(self.kind, 18, 2))
        if self.kind == KIND_SURVIVOR:
            value |= (put(self.engine, 20, 2) | put(self.landing_set, 22, 1)
                      | put(self.position, 23, 4) | put(self.attempt, 27, 1))
        return value

    @classmethod
    def unpack(cls, value):
        return cls(field(value, 0, 8), field(value, 8, 2), field(value, 10, 4), field(value, 14, 4),
                   field(value, 18, 2), field(value, 20, 2), field(value, 22, 1), field(value, 23, 4),
                   field(value, 27, 1))

    def owner(self):
        """The 15-bit landing-set owner {attempt, generation, slot, segment} (ing_owner)."""
        return (self.attempt << 14) | (self.generation << 12) | (self.slot << 4) | self.segment


@dataclass(frozen=True)
class ShardRequest:
    tag: Tag
    handle: int
    shard: int
    first_segment: int
    segment_count: int

    def pack(self):
        return (put(self.tag.pack(), 0, 32) | put(self.handle, 32, 24) | put(self.shard, 56, 4)
                | put(self.first_segment, 60, 4) | put(self.segment_count - 1, 64, 4))

    @classmethod
    def unpack(cls, value):
        return cls(Tag.unpack(field(value, 0, 32)), field(value, 32, 24), field(value, 56, 4),
                   field(value, 60, 4), field(value, 64, 4) + 1)


def pack_completion(tag, status, detail=0):
    return put(tag.pack(), 0, 32) | put(status, 32, 2) | put(detail, 34, 30)


def completion_ok(value):
    return field(value, 32, 2) == 0


@dataclass(frozen=True)
class Record:
    parent_id: int
    status: int
    rebuilt: int = 0
    superseded: int = 0

    def pack(self):
        return (put(self.parent_id, 0, 16) | put(self.status, 16, 3) | put(self.rebuilt, 32, 12)
                | put(self.superseded, 48, 12))

    @classmethod
    def unpack(cls, value):
        return cls(field(value, 0, 16), field(value, 16, 3), field(value, 32, 12), field(value, 48, 12))


def rdat_info(parent_id, shard=0, segment=0, beat=0, record=False):
    if record:
        return put(parent_id, 0, 16) | 1 << 26
    return put(parent_id, 0, 16) | put(shard, 16, 4) | put(segment, 20, 4) | put(beat, 24, 2)


def rdat_beats(words):
    """Four 512-bit beats of one rebuilt segment (eight 32-byte words): beat b = words 2b, 2b+1."""
    beats = []
    for b in range(4):
        low = int.from_bytes(words[2 * b], "little")
        high = int.from_bytes(words[2 * b + 1], "little")
        beats.append(low | high << 256)
    return beats
