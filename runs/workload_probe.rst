Workload throughput probe
=========================

The workload run of the top testbench (all four engines rebuilding four erased data shards of
two-segment reads) measured 107 to 112 cycles a segment against the goal of 96 at 32 byte columns.
To find the limit we ran it on a scratch copy of the bench with the survivor read latency set
by a plusarg, and with a monitor (not committed) that counted, every 1,000 cycles, the beats
offered and stalled on sdat and the cycles in which each engine's MAC array took a word.

========================== =============== ============
Survivor read latency      segment_cycles  occupancy
========================== =============== ============
16 cycles                  107             46%
32 cycles                  112             44%
48 cycles                  108             45%
64 cycles (the workload)   110             44%
========================== =============== ============

The figure does not follow the latency, so the landing sets' turn is not the limit at these
latencies. Between cycles 3,000 and 6,000 of the 64-cycle run the monitor showed::

    sdat offered 2,862 of 3,000 cycles, stalled 247
    MAC busy: engine 0 2,571, engines 1 to 3 about 2,640 of 3,000 cycles

At 32 byte columns one engine takes one 32-byte word a cycle, so four engines at 96 cycles a
segment need every sdat beat slot filled. The port carried a beat in 87% of the cycles: in 8% a
beat waited for a full engine queue (two beats for one engine close together), and in 5% none was
offered. The decode rate follows the port at 86 to 88%.

With BYTE_COLUMNS = 16 (scratch build) the same run gave 203 cycles a segment, a product of 3,248:
landing ran ahead of the slower decode, the engine's write queue filled and held the shared port.

The throughput goal stays open. It needs the shard-data port at its full beat rate, which the
two-beat queue per engine does not absorb. Deeper ingress queues would cost flops at a top that
is already over its cell limit.
