import pytest

from ecrmodel import formats, splitter
from ecrmodel.formats import Descriptor, Record, ShardRequest, Tag


def test_descriptor_example():
    descriptor = Descriptor(handle=0xABCDEF, first_shard=3, last_shard=6, first_segment=2,
                            segment_count=3, parent_id=0x1234)
    assert descriptor.pack() == 0x1234_2_2_6_3_ABCDEF
    assert Descriptor.unpack(descriptor.pack()) == descriptor
    assert not descriptor.malformed()

    reads = splitter.original_reads(descriptor.pack(), slot=0x5A, generation=2)
    assert [r.shard for r in reads] == [3, 4, 5, 6]
    first = reads[0]
    assert first.tag == Tag(slot=0x5A, generation=2, shard=3, segment=2)
    assert first.tag.pack() == 0x5A | 2 << 8 | 3 << 10 | 2 << 14
    assert first.pack() == first.tag.pack() | 0xABCDEF << 32 | 3 << 56 | 2 << 60 | 2 << 64
    assert ShardRequest.unpack(first.pack()) == first


def test_reserved_descriptor_bits_are_ignored():
    value = Descriptor(1, 0, 11, 0, 16, 9).pack() | (0x3F << 100)
    assert Descriptor.unpack(value) == Descriptor(1, 0, 11, 0, 16, 9)


@pytest.mark.parametrize("first, last, segment, count", [(5, 4, 0, 1), (0, 12, 0, 1), (0, 11, 15, 2)])
def test_malformed_descriptors_issue_no_reads(first, last, segment, count):
    descriptor = Descriptor(0, first, last, segment, count, 1)
    assert descriptor.malformed()
    assert splitter.original_reads(descriptor, 0, 0) == []


def test_survivor_tag():
    request = splitter.survivor_read(0x10, slot=7, generation=1, shard=13, segment=4, engine=3,
                                     landing_set=1, position=11, attempt=1)
    tag = request.tag.pack()
    assert tag == 7 | 1 << 8 | 13 << 10 | 4 << 14 | 1 << 18 | 3 << 20 | 1 << 22 | 11 << 23 | 1 << 27
    assert request.segment_count == 1
    assert request.pack() >> 64 & 0xF == 0
    assert request.tag.owner() == 1 << 14 | 1 << 12 | 7 << 4 | 4


def test_completion_and_record():
    tag = Tag(1, 0, 4, 0)
    assert formats.completion_ok(formats.pack_completion(tag, 0))
    assert not formats.completion_ok(formats.pack_completion(tag, 2, detail=5))
    record = Record(0xBEEF, formats.STATUS_OK, rebuilt=0b100100, superseded=0b100000)
    assert record.pack() == 0xBEEF | 0b100100 << 32 | 0b100000 << 48
    assert Record.unpack(record.pack()) == record
    assert formats.rdat_info(0xBEEF, record=True) == 0xBEEF | 1 << 26
    assert formats.rdat_info(0x12, shard=5, segment=9, beat=3) == 0x12 | 5 << 16 | 9 << 20 | 3 << 24


def test_rdat_beats():
    words = [bytes([w]) * 32 for w in range(8)]
    beats = formats.rdat_beats(words)
    assert beats[1] & ((1 << 256) - 1) == int.from_bytes(words[2], "little")
    assert beats[1] >> 256 == int.from_bytes(words[3], "little")
