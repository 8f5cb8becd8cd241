"""Splitter: parent descriptor to original shard reads, and survivor read requests."""

from .formats import KIND_ORIGINAL, KIND_SURVIVOR, Descriptor, ShardRequest, Tag


def original_reads(descriptor, slot, generation):
    """One read per data shard of the range, covering every segment of the range.

    A malformed descriptor gives no reads (it completes at once with status 4).
    """
    if isinstance(descriptor, int):
        descriptor = Descriptor.unpack(descriptor)
    if descriptor.malformed():
        return []
    reads = []
    for shard in descriptor.shards():
        tag = Tag(slot, generation, shard, descriptor.first_segment, KIND_ORIGINAL)
        reads.append(ShardRequest(tag, descriptor.handle, shard, descriptor.first_segment,
                                  descriptor.segment_count))
    return reads


def survivor_read(handle, slot, generation, shard, segment, engine, landing_set, position, attempt):
    tag = Tag(slot, generation, shard, segment, KIND_SURVIVOR, engine, landing_set, position, attempt)
    return ShardRequest(tag, handle, shard, segment, 1)
