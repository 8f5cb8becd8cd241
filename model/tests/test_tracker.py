import random

from ecrmodel import formats, rs, tracker
from ecrmodel.formats import Descriptor, Record
from ecrmodel.tracker import Claim, DecodeJob, ParentRead, Release, land_all


def full_read(segments=2, parent=7):
    return ParentRead(Descriptor(0x123456, 0, 11, 0, segments, parent))


def complete_others(read, skip, ok=True):
    actions = []
    for shard in read.range:
        if shard not in skip:
            actions += read.original_done(shard, ok)
    return actions


def of_type(actions, kind):
    return [a for a in actions if isinstance(a, kind)]


def test_healthy_read_needs_no_survivors():
    read = full_read()
    actions = complete_others(read, skip=())
    assert actions == [Record(7, formats.STATUS_OK, 0, 0)]


def test_malformed_descriptor_completes_at_once():
    read = ParentRead(Descriptor(0, 6, 5, 0, 1, 3))
    assert read.record == Record(3, formats.STATUS_MALFORMED)


def test_one_error_rebuilds_every_segment():
    read = full_read()
    claim = read.original_done(2, False)[0]
    assert claim == Claim(0, 0, 1 << 2, [0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12])
    complete_others(read, skip=(2,))
    actions = land_all(read)
    assert actions[0] == DecodeJob(0, 1 << 2, 0b1, [2])
    assert isinstance(actions[1], Claim) and actions[1].segment == 1
    read.decode_done()
    land_all(read)
    assert read.decode_done() == [Record(7, formats.STATUS_OK, 1 << 2, 0)]


def test_late_shard_before_commit_removes_only_its_row():
    read = full_read(segments=1)
    read.original_done(2, False)
    complete_others(read, skip=(2, 5))
    read.deadline()
    claim = read.claim
    assert claim.mask == (1 << 2) | (1 << 5)
    read.original_done(5, True)
    assert read.claim is claim
    actions = land_all(read)
    assert actions[0] == DecodeJob(0, claim.mask, 0b01, [2, 5])
    assert read.decode_done() == [Record(7, formats.STATUS_OK, 1 << 2, 0)]


def test_late_shard_after_commit_is_superseded():
    read = full_read(segments=1)
    complete_others(read, skip=(4,))
    read.deadline()
    land_all(read)
    assert read.original_done(4, True) == []
    assert read.decode_done() == [Record(7, formats.STATUS_OK, 1 << 4, 1 << 4)]


def test_late_shard_after_record_is_absorbed():
    read = full_read(segments=1)
    complete_others(read, skip=(4,))
    read.deadline()
    land_all(read)
    read.decode_done()
    assert read.original_done(4, True) == []
    assert read.record.superseded == 0


def test_all_late_shards_drop_the_job():
    read = full_read(segments=1)
    complete_others(read, skip=(3,))
    read.deadline()
    actions = read.original_done(3, True)
    assert actions == [Release(0), Record(7, formats.STATUS_OK, 0, 0)]


def test_commit_waits_for_every_original():
    read = full_read()
    read.original_done(2, False)
    complete_others(read, skip=(2, 5))
    assert of_type(land_all(read), DecodeJob) == []
    actions = read.original_done(5, False)
    assert of_type(actions, Release)
    assert read.claim.mask == (1 << 2) | (1 << 5)
    job = land_all(read)[0]
    assert job.rows == 0b11
    read.decode_done()
    land_all(read)
    assert read.decode_done() == [Record(7, formats.STATUS_OK, (1 << 2) | (1 << 5), 0)]


def test_crc_failure_claims_again_with_the_other_attempt():
    read = full_read(segments=1)
    read.original_done(0, False)
    complete_others(read, skip=(0,))
    first = read.claim
    actions = read.landed_event(3, crc_ok=False)
    assert actions[0] == Release(0)
    second = actions[1]
    assert second.attempt != first.attempt
    assert second.mask == (1 << 0) | (1 << first.survivors[3])
    assert 13 in second.survivors


def test_fifth_erasure_ends_the_read():
    read = full_read()
    for shard in (0, 1, 2, 3):
        read.original_done(shard, False)
    actions = read.original_done(4, False)
    assert actions[-1] == Record(7, formats.STATUS_TOO_MANY_ERASURES)


def test_second_survivor_deadline_ends_the_read():
    read = full_read()
    read.original_done(1, False)
    complete_others(read, skip=(1,))
    actions = read.deadline()
    assert of_type(actions, Release) and of_type(actions, Claim)
    actions = read.deadline()
    assert actions == [Release(0), Record(7, formats.STATUS_SURVIVOR_DEADLINE)]


def test_error_record_waits_for_running_decode():
    read = full_read()
    read.original_done(1, False)
    complete_others(read, skip=(1,))
    land_all(read)
    read.deadline()
    assert read.deadline() == [Release(1)]
    assert read.decode_done() == [Record(7, formats.STATUS_SURVIVOR_DEADLINE)]


def test_abandon():
    read = full_read()
    assert read.abandon() == [Record(7, formats.STATUS_ABANDONED)]


def test_decode_job_output_matches_lost_data():
    rng = random.Random(5)
    data = [bytes(rng.randrange(256) for _ in range(256)) for _ in range(12)]
    shards = rs.encode(data)
    read = full_read(segments=1)
    read.original_done(2, False)
    read.original_done(9, False)
    complete_others(read, skip=(2, 9))
    claim = read.claim
    job = land_all(read)[0]
    coef = rs.decode_matrix(job.mask)
    survivor_words = [[shards[s][32 * w:32 * w + 32] for w in range(8)] for s in claim.survivors]
    beats = tracker.job_beats(job, survivor_words, coef)
    assert len(beats) == 2 * 8 * 2
    rebuilt = {}
    for row, word, half, chunk in beats:
        rebuilt.setdefault(job.row_shards[row], bytearray(256))[32 * word + 16 * half:32 * word + 16 * half + 16] = chunk
    assert bytes(rebuilt[2]) == data[2]
    assert bytes(rebuilt[9]) == data[9]
