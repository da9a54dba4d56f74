#!/usr/bin/env python3
# ============================================================================
# tmu_perf.py
# Cycle model of the match-to-beat pipeline
# ============================================================================

import argparse
import os
import random
import re
import sys
from collections import deque
from multiprocessing import Pool

SLICES         = 8
ROWS_PER_BATCH = 4
TURN_BUFFERS   = 2
SKID_DEPTH     = 2
FLUSH_DEFAULT  = 16

# Pipeline offsets in core cycles
LANE_TO_SLICE  = 3
SLICE_TO_READ  = 2
SLICE_TO_TURN  = 7
CREDIT_RETURN  = 3
READY_TO_SEEN  = 1
PICK_TO_START  = 2
START_TO_BEAT  = 2
BEAT_TO_PORT   = 3
FLUSH_TO_SLICE = 4
OUTPUT_RETURN  = 2

# Stall counter indices as in the register map
COUNT_DISPATCH = 5
COUNT_FULL     = 6
COUNT_WRITE    = 7


def target_rate(extractors):
    return min(7.0 / (extractors + 1), 1.75)


def peak_rate(extractors):
    return min(8.0 / (extractors + 1), 2.0)


class ModelError(Exception):
    pass


class Row:
    __slots__ = ("slice", "lane_cycle", "sequence", "issue")

    def __init__(self, slice_index, accept):
        self.slice      = slice_index
        self.lane_cycle = accept + 1
        self.sequence   = -1
        self.issue      = -1


class Buffer:
    __slots__ = ("rows", "closed", "ready", "start", "stream", "left")

    def __init__(self):
        self.rows   = []
        self.closed = False
        self.ready  = 0
        self.start  = None
        self.stream = None
        self.left   = None


class Result:
    def __init__(self):
        self.window          = 0
        self.rows_window     = 0
        self.accepted        = 0
        self.delivered       = 0
        self.batches         = 0
        self.partial_batches = 0
        self.counters        = [0] * 8
        self.queue_peak      = 0
        self.read_latency    = None
        self.port_latency    = None
        self.last_accept     = None
        self.last_delivery   = None

    @property
    def rate(self):
        return self.rows_window / self.window if self.window else 0.0

    @property
    def partial_share(self):
        return self.partial_batches / self.batches if self.batches else 0.0


def simulate(extractors=4, queue_depth=8, output_depth=16, cycles=20000,
             warmup=2000, seed=1, lane_probability=1.0,
             ready_probability=1.0, build_rate=0.0, flush=FLUSH_DEFAULT,
             script=None, drain_limit=20000, request_stages=0,
             response_stages=0, order_hold=True):
    rng           = random.Random(seed)
    lane_to_slice = LANE_TO_SLICE + request_stages
    credit_return = CREDIT_RETURN + request_stages
    beat_to_port  = BEAT_TO_PORT + response_stages
    batch_beats   = extractors + 1
    send_span     = extractors + START_TO_BEAT
    result        = Result()

    # Lanes and dispatch
    skids        = [deque(), deque()]
    offers       = [deque(), deque()]
    priority     = 0
    credits      = [queue_depth] * SLICES
    idle_cycles  = 0
    flush_line   = deque([False] * (FLUSH_TO_SLICE + request_stages))
    dispatched   = [0] * SLICES
    if script is not None:
        for cycle, lane, slice_index in sorted(script):
            offers[lane].append((cycle, slice_index))

    # Slices
    arrivals     = [deque() for _ in range(SLICES)]
    credit_times = [deque() for _ in range(SLICES)]
    write_times  = [deque() for _ in range(SLICES)]
    queues       = [deque() for _ in range(SLICES)]
    buffers      = [deque() for _ in range(SLICES)]
    ready_port   = [False] * SLICES
    last_start   = [-1000] * SLICES
    last_batch   = [None] * SLICES

    # Scheduler and streams
    picked       = [None, None]
    pick_cycle   = [0, 0]
    stream_start = [-1000, -1000]
    # Output register and the OUTPUT_DEPTH slots behind it
    out_credits  = [output_depth + 1, output_depth + 1]
    out_returns  = [deque(), deque()]
    fifos        = [deque(), deque()]
    pick_first   = 0
    round_robin  = 0
    expected     = [0] * SLICES

    in_flight    = 0
    stop         = cycles if script is None else 1 << 40
    t            = 0
    while True:
        draining = t >= stop
        if draining and in_flight == 0 and not skids[0] and not skids[1]:
            break
        if t >= stop + drain_limit:
            raise ModelError("rows still in flight %d cycles after the last offer" % drain_limit)

        # Stream output ports
        for s in (0, 1):
            returns = out_returns[s]
            while returns and returns[0] <= t:
                returns.popleft()
                out_credits[s] += 1
            fifo = fifos[s]
            if not fifo or fifo[0][0] > t:
                continue
            if ready_probability < 1.0 and rng.random() >= ready_probability:
                result.counters[3 + s] += 1
                continue
            _, batch = fifo.popleft()
            out_returns[s].append(t + OUTPUT_RETURN)
            if batch is None:
                continue
            batch.left = t
            for row in batch.rows:
                if row.sequence != expected[row.slice]:
                    raise ModelError("slice %d delivered row %d, expected %d"
                                     % (row.slice, row.sequence, expected[row.slice]))
                expected[row.slice] += 1
            in_flight -= len(batch.rows)
            result.delivered += len(batch.rows)
            result.last_delivery = t
            if warmup <= t < cycles:
                result.rows_window += len(batch.rows)

        # Scheduler starts, registered for the next cycle
        for s in (0, 1):
            k = picked[s]
            if k is None:
                continue
            start = t + 1
            if start < pick_cycle[s] + PICK_TO_START:
                continue
            if start < stream_start[s] + batch_beats:
                continue
            if out_credits[s] < batch_beats:
                continue
            out_credits[s] -= batch_beats
            stream_start[s] = start
            last_start[k] = start
            picked[s] = None
            buffer = None
            for candidate in buffers[k]:
                if candidate.closed and candidate.start is None:
                    buffer = candidate
                    break
            if buffer is None or buffer.ready > t - READY_TO_SEEN:
                raise ModelError("start to slice %d without a waiting batch" % k)
            buffer.start = start
            buffer.stream = s
            last_batch[k] = buffer
            port = start + START_TO_BEAT + beat_to_port
            for j in range(extractors):
                fifos[s].append((port + j, None))
            fifos[s].append((port + extractors, buffer))
            result.batches += 1
            if len(buffer.rows) < ROWS_PER_BATCH:
                result.partial_batches += 1

        # Scheduler picks from the registered beat_ready view.  A slice stays
        # off the other stream until its previous batch has left the port,
        # because the streams stall independently and its rows must leave in
        # read order.
        order = (pick_first, 1 - pick_first)
        picks = 0
        for s in order:
            if picked[s] is not None or stream_start[s] == t + 1:
                continue
            other = picked[1 - s]
            for step in range(SLICES):
                k = (round_robin + step) % SLICES
                if not ready_port[k] or k == other:
                    continue
                if t <= last_start[k] + send_span:
                    continue
                previous = last_batch[k]
                if (order_hold and previous is not None and previous.stream != s
                        and (previous.left is None or previous.left >= t)):
                    continue
                picked[s] = k
                pick_cycle[s] = t
                round_robin = (k + 1) % SLICES
                picks += 1
                break
        if picks:
            pick_first = 1 - pick_first

        # Slices
        flush_seen = flush_line.popleft()
        for k in range(SLICES):
            bufs = buffers[k]
            while bufs and bufs[0].start is not None and t > bufs[0].start + send_span:
                bufs.popleft()

            arrival = None
            if arrivals[k] and arrivals[k][0][0] == t:
                arrival = arrivals[k].popleft()[1]
            blocked = False
            if write_times[k] and write_times[k][0] == t:
                write_times[k].popleft()
                blocked = True

            queue = queues[k]
            candidate = queue[0] if queue else arrival
            fill = bufs[-1] if bufs and not bufs[-1].closed else None
            room = fill is not None or len(bufs) < TURN_BUFFERS
            issued = False
            if candidate is not None:
                if blocked:
                    result.counters[COUNT_WRITE] += 1
                elif not room:
                    result.counters[COUNT_FULL] += 1
                else:
                    if fill is None:
                        fill = Buffer()
                        bufs.append(fill)
                    fill.rows.append(candidate)
                    candidate.issue = t
                    if result.read_latency is None or t + SLICE_TO_READ - candidate.lane_cycle < result.read_latency:
                        result.read_latency = t + SLICE_TO_READ - candidate.lane_cycle
                    if len(fill.rows) == ROWS_PER_BATCH:
                        fill.closed = True
                        fill.ready = t + SLICE_TO_TURN
                    credit_times[k].append(t + credit_return)
                    issued = True
                    if queue:
                        queue.popleft()
                    else:
                        arrival = None
            if arrival is not None:
                queue.append(arrival)
                if len(queue) > queue_depth:
                    raise ModelError("slice %d queue overflow" % k)
                result.queue_peak = max(result.queue_peak, len(queue))

            # Idle flush of a partial batch
            if (flush_seen and fill is not None and not fill.closed and fill.rows
                    and not queue and candidate is None and not issued
                    and fill.rows[-1].issue + SLICE_TO_TURN <= t):
                fill.closed = True
                fill.ready = t + 1

            waiting = False
            for buffer in bufs:
                if buffer.closed and buffer.start is None and buffer.ready <= t:
                    waiting = True
                    break
            ready_port[k] = waiting

        # Credit returns
        for k in range(SLICES):
            times = credit_times[k]
            while times and times[0] <= t:
                times.popleft()
                credits[k] += 1

        # Dispatch from the lane input registers
        lengths = (len(skids[0]), len(skids[1]))
        heads = [None, None]
        for lane in (0, 1):
            if skids[lane] and skids[lane][0].lane_cycle <= t:
                heads[lane] = skids[lane][0]
        if heads[0] is not None and heads[1] is not None and heads[0].slice == heads[1].slice:
            lanes = (priority,)
            result.counters[COUNT_DISPATCH] += 1
            if credits[heads[0].slice] > 0:
                priority = 1 - priority
        else:
            lanes = (0, 1)
        for lane in lanes:
            row = heads[lane]
            if row is None:
                continue
            k = row.slice
            if credits[k] == 0:
                result.counters[COUNT_DISPATCH] += 1
                continue
            credits[k] -= 1
            row.sequence = dispatched[k]
            dispatched[k] += 1
            arrivals[k].append((t + lane_to_slice, row))
            skids[lane].popleft()

        # Lane transfers
        transfer = False
        for lane in (0, 1):
            if script is not None:
                valid = bool(offers[lane]) and offers[lane][0][0] <= t
            elif draining:
                valid = False
            else:
                valid = lane_probability >= 1.0 or rng.random() < lane_probability
            if not valid:
                continue
            if lengths[lane] >= SKID_DEPTH:
                result.counters[lane] += 1
                continue
            if script is not None:
                slice_index = offers[lane].popleft()[1]
            else:
                slice_index = rng.randrange(SLICES)
            skids[lane].append(Row(slice_index, t))
            transfer = True
            in_flight += 1
            result.accepted += 1
            result.last_accept = t
        idle_cycles = 0 if transfer else idle_cycles + 1
        flush_line.append(idle_cycles >= flush)

        # Build writes
        if build_rate > 0.0 and not draining and rng.random() < build_rate:
            write_times[rng.randrange(SLICES)].append(t + 1 + lane_to_slice)

        if script is not None and not offers[0] and not offers[1] and stop > t:
            stop = t + 1
        t += 1

    result.window = max(0, min(cycles, t) - warmup)
    if result.delivered != result.accepted:
        raise ModelError("accepted %d rows, delivered %d" % (result.accepted, result.delivered))
    result.port_latency = beat_to_port
    return result


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

PACKAGE        = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tmu_pkg.sv")
EXTRACTOR_SET  = (3, 4, 5)
SPARE_STAGES   = 2
RATE_MARGIN    = 1.05
QUEUE_SWEEP    = (2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 16)
OUTPUT_SWEEP   = tuple(range(6, 21))
RATE_CYCLES    = 100000
SWEEP_CYCLES   = 40000
OUTPUT_CYCLES  = 20000
RATE_SEEDS     = (1, 2, 3)
SWEEP_SEEDS    = (1, 2)


def package_constants(path=PACKAGE):
    values = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", line)
            if match:
                values[match.group(1)] = int(match.group(2))
    for name in ("EXTRACTORS", "QUEUE_DEPTH", "OUTPUT_DEPTH", "FLUSH_DEFAULT"):
        if name not in values:
            raise ModelError("%s not found in %s" % (name, path))
    return values


def _job(extractors, queue_depth, output_depth, cycles, seed,
         stages=0, ready_probability=1.0, build_rate=0.0):
    return (extractors, queue_depth, output_depth, cycles, seed, stages,
            ready_probability, build_rate)


def _run_job(job):
    extractors, queue_depth, output_depth, cycles, seed, stages, ready_probability, build_rate = job
    result = simulate(extractors=extractors, queue_depth=queue_depth,
                      output_depth=output_depth, cycles=cycles, seed=seed,
                      ready_probability=ready_probability, build_rate=build_rate,
                      request_stages=stages, response_stages=stages)
    return job, result


def run_jobs(jobs, threads):
    jobs = sorted(set(jobs))
    if threads > 1:
        with Pool(threads) as pool:
            outcomes = pool.map(_run_job, jobs)
    else:
        outcomes = [_run_job(job) for job in jobs]
    return dict(outcomes)


def flush_delivery(extractors, rows_per_slice, flush=FLUSH_DEFAULT):
    script = []
    for i in range(SLICES * rows_per_slice):
        script.append((10 + i // 2, i % 2, i % SLICES))
    result = simulate(extractors=extractors, cycles=0, warmup=0, script=script, flush=flush)
    return result.last_delivery - result.last_accept


def single_row(extractors):
    return simulate(extractors=extractors, cycles=0, warmup=0, script=[(10, 0, 3)])


def _lowest(results, jobs):
    return min(results[job].rate for job in jobs)


def report(out_path, threads):
    constants    = package_constants()
    queue_depth  = constants["QUEUE_DEPTH"]
    output_depth = constants["OUTPUT_DEPTH"]
    flush        = constants["FLUSH_DEFAULT"]

    # Job list
    rate_jobs  = {}
    queue_jobs = {}
    out_jobs   = {}
    for f in EXTRACTOR_SET:
        for stages in (0, SPARE_STAGES):
            rate_jobs[f, stages] = [_job(f, queue_depth, output_depth, RATE_CYCLES, seed, stages)
                                    for seed in RATE_SEEDS]
            for depth in QUEUE_SWEEP:
                queue_jobs[f, stages, depth] = [_job(f, depth, output_depth, SWEEP_CYCLES, seed, stages)
                                                for seed in SWEEP_SEEDS]
            for depth in OUTPUT_SWEEP:
                if depth >= f + 1:
                    out_jobs[f, stages, depth] = [_job(f, queue_depth, depth, OUTPUT_CYCLES, 1, stages)]
    ready_jobs = {p: [_job(4, queue_depth, depth, RATE_CYCLES, 1, 0, p) for depth in (12, output_depth, 24)]
                  for p in (0.9, 0.75)}
    build_job  = _job(4, queue_depth, output_depth, RATE_CYCLES, 1, 0, 1.0, 0.25)

    jobs = [build_job]
    for group in (rate_jobs, queue_jobs, out_jobs, ready_jobs):
        for entry in group.values():
            jobs.extend(entry)
    results = run_jobs(jobs, threads)

    lines = []
    emit  = lines.append
    emit("Preshow-TMU performance model")
    emit("package: EXTRACTORS %d, QUEUE_DEPTH %d, OUTPUT_DEPTH %d, FLUSH_DEFAULT %d"
         % (constants["EXTRACTORS"], queue_depth, output_depth, flush))
    emit("spare stages: %d added to the request path and to the beat path" % SPARE_STAGES)
    emit("")

    # Sustained rate
    emit("Sustained rate, uniformly random pointers, both lanes valid, streams ready")
    emit("(lowest of %d seeds, %d cycles each)" % (len(RATE_SEEDS), RATE_CYCLES))
    emit("  F   target  peak   planned  spare  planned/target  partial batches")
    verdict = True
    for f in EXTRACTOR_SET:
        planned = _lowest(results, rate_jobs[f, 0])
        spare   = _lowest(results, rate_jobs[f, SPARE_STAGES])
        target  = target_rate(f)
        partial = max(results[job].partial_share for job in rate_jobs[f, 0])
        verdict = verdict and planned >= target and spare >= target
        emit("  %d   %.3f   %.3f  %.3f    %.3f  %.3f           %.2f%%"
             % (f, target, peak_rate(f), planned, spare, planned / target, 100 * partial))
    emit("")

    # Queue sweep
    emit("QUEUE_DEPTH sweep at OUTPUT_DEPTH %d (lowest of %d seeds, %d cycles)"
         % (output_depth, len(SWEEP_SEEDS), SWEEP_CYCLES))
    emit(("  depth  " + "".join("F%d plan  F%d spare " % (f, f) for f in EXTRACTOR_SET)).rstrip())
    for depth in QUEUE_SWEEP:
        cells = []
        for f in EXTRACTOR_SET:
            for stages in (0, SPARE_STAGES):
                cells.append("%.3f" % _lowest(results, queue_jobs[f, stages, depth]))
        emit(("  %5d  " % depth + "".join("%-9s" % cell for cell in cells)).rstrip())
    queue_needed = 0
    for f in EXTRACTOR_SET:
        for stages in (0, SPARE_STAGES):
            rates   = [(d, _lowest(results, queue_jobs[f, stages, d])) for d in QUEUE_SWEEP]
            margin  = min(d for d, r in rates if r >= RATE_MARGIN * target_rate(f))
            ceiling = rates[-1][1]
            knee    = min(d for d, r in rates if r >= 0.99 * ceiling)
            if stages:
                queue_needed = max(queue_needed, margin)
            emit("  F %d, %d spare stages: target +5%% from depth %d, within 1%% of saturation from %d"
                 % (f, stages, margin, knee))
    emit("")

    # Output sweep
    emit("OUTPUT_DEPTH sweep at QUEUE_DEPTH %d (%d cycles)" % (queue_depth, OUTPUT_CYCLES))
    emit(("  depth  " + "".join("F%d plan  F%d spare " % (f, f) for f in EXTRACTOR_SET)).rstrip())
    for depth in OUTPUT_SWEEP:
        cells = []
        for f in EXTRACTOR_SET:
            for stages in (0, SPARE_STAGES):
                key = (f, stages, depth)
                cells.append("%.3f" % _lowest(results, out_jobs[key]) if key in out_jobs else "-")
        emit(("  %5d  " % depth + "".join("%-9s" % cell for cell in cells)).rstrip())
    output_needed = 0
    for f in EXTRACTOR_SET:
        for stages in (0, SPARE_STAGES):
            rates   = [(d, _lowest(results, out_jobs[f, stages, d])) for d in OUTPUT_SWEEP if d >= f + 1]
            ceiling = max(r for d, r in rates)
            reach   = min(d for d, r in rates if r >= target_rate(f))
            knee    = min(d for d, r in rates if r >= 0.999 * ceiling)
            if stages:
                output_needed = max(output_needed, knee)
            emit("  F %d, %d spare stages: target from depth %d, saturated from %d"
                 % (f, stages, reach, knee))
    emit("")

    # Stream ready and build writes
    emit("F 4 with col_ready random (rate at OUTPUT_DEPTH 12, %d, 24; peak times ready)" % output_depth)
    for p, entry in ready_jobs.items():
        emit("  ready %.2f: %s   bound %.3f"
             % (p, "  ".join("%.3f" % results[job].rate for job in entry), p * peak_rate(4)))
    emit("F 4 with a build write every 4 cycles on average: %.3f (%.3f without, same seed)"
         % (results[build_job].rate, results[rate_jobs[4, 0][0]].rate))
    emit("")

    # Latency and flush
    row = single_row(4)
    emit("Uncontended latency")
    emit("  lane input register to read-data register   %d cycles (specification limit 7)" % row.read_latency)
    emit("  slice beat register to output port          %d cycles (specification limit 5)" % row.port_latency)
    emit("Idle flush, last accepted match to last beat at the port, FLUSH %d" % flush)
    emit("  rows per slice   " + "  ".join("%3d" % n for n in range(1, 9)) + "   FLUSH+4F+16")
    for f in EXTRACTOR_SET:
        delays = [flush_delivery(f, n, flush) for n in range(1, 9)]
        emit("  F %d              " % f + "  ".join("%3d" % d for d in delays) + "   %d" % (flush + 4 * f + 16))
    emit("")

    enough = queue_depth >= queue_needed and output_depth >= output_needed
    emit("smallest QUEUE_DEPTH with 5%% margin at every F, spare stages used: %d" % queue_needed)
    emit("smallest OUTPUT_DEPTH saturated at every F, spare stages used:       %d" % output_needed)
    emit("MODEL %s" % ("PASS" if verdict and enough else "FAIL"))

    text = "\n".join(lines) + "\n"
    if out_path:
        os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
        with open(out_path, "w") as output:
            output.write(text)
    sys.stdout.write(text)
    return verdict and enough


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tmu_perf.py")
    parser.add_argument("command", choices=["rate", "latency", "report"])
    parser.add_argument("--extractors", type=int, default=4)
    parser.add_argument("--queue-depth", type=int, default=8)
    parser.add_argument("--output-depth", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=RATE_CYCLES)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stages", type=int, default=0)
    parser.add_argument("--lane-probability", type=float, default=1.0)
    parser.add_argument("--ready-probability", type=float, default=1.0)
    parser.add_argument("--build-rate", type=float, default=0.0)
    parser.add_argument("--no-order-hold", action="store_true",
                        help="let a slice change streams before its last batch has left")
    parser.add_argument("--expect-target", action="store_true")
    parser.add_argument("--out", default=None)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args(argv)

    if args.command == "report":
        return 0 if report(args.out, args.threads) else 1

    if args.command == "latency":
        result = single_row(args.extractors)
        print("lane input register to read-data register  %d" % result.read_latency)
        print("slice beat register to output port         %d" % result.port_latency)
        print("idle flush, one row per slice              %d" % flush_delivery(args.extractors, 1))
        return 0

    try:
        result = simulate(extractors=args.extractors, queue_depth=args.queue_depth,
                          output_depth=args.output_depth, cycles=args.cycles,
                          seed=args.seed, lane_probability=args.lane_probability,
                          ready_probability=args.ready_probability,
                          build_rate=args.build_rate, request_stages=args.stages,
                          response_stages=args.stages, order_hold=not args.no_order_hold)
    except ModelError as error:
        print("FAIL: %s" % error)
        return 1
    target = target_rate(args.extractors)
    print("F %d  QUEUE_DEPTH %d  OUTPUT_DEPTH %d  rate %.4f  target %.4f  peak %.4f"
          % (args.extractors, args.queue_depth, args.output_depth,
             result.rate, target, peak_rate(args.extractors)))
    print("partial batches %d of %d  queue peak %d  counters %s"
          % (result.partial_batches, result.batches, result.queue_peak, result.counters))
    if args.expect_target and result.rate < target:
        print("FAIL: rate below target")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
