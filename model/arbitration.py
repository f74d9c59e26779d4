# =============================================================================
# arbitration.py : cycle-level traffic model of the bank arbitration
# =============================================================================
"""Cycle-level model of slices, bank arbiters, miss slots and walker.

One loop pass is one core cycle. Each step reads the state registered at the
start of the cycle and writes the state of the next edge. A request granted
in cycle t (edge E2 = t+1) is compared in cycle t+3 and its result is on the
result bus in cycle t+4 (E5); the output register loads at E6.

Usage: python3 arbitration.py [--cycles N] [--warmup N] [--seed N]
                              [--entries N] [--min-grant PCT]
"""
import argparse
import random
import sys
import time
from collections import deque

CLIENTS, BANKS, UNITS, ENTRIES, INGRESS = 16, 2, 4, 8, 2
WALK_SLOTS = 4
HOLD_AT = 4                 # miss FIFO count that raises miss_hold
SCAN_CYCLES = 6             # walker scan per walk start
WALK_FRONT = 8              # scan 2, base 2, cache 2, AR 1, decode 1
AXI_MIN, AXI_MAX = 32, 80   # AXI read latency, cycles
FILL_DONE = 5               # fill grant to fill_done
MISS_RATE = 0.01

FREE, WAIT, INFLIGHT, BLOCKED, DONE = range(5)
HIT, MISS, RETRY = range(3)


class Model:
    def __init__(self, offers, pick_unit, miss_rate, seed, entries=ENTRIES):
        self.offers, self.pick_unit = offers, pick_unit
        self.miss_rate = miss_rate
        self.rng = random.Random(seed)
        self.seq = 0
        # slices: entry = [state, seq, unit, miss]; unit is VPN[1:0] and
        # its bank VPN[0]
        self.ingress = [deque() for _ in range(CLIENTS)]
        self.entries = [[[FREE, 0, 0, False] for _ in range(entries)]
                        for _ in range(CLIENTS)]
        self.missrsp = [False] * CLIENTS
        self.issued = [0] * CLIENTS
        self.held = [0] * CLIENTS       # entries not FREE
        # banks
        self.rr = [0] * BANKS
        self.rmw_at = [-9] * BANKS
        self.compare = {}               # cycle -> [(bank, client, entry)]
        self.results = {}  # cycle -> [(client, entry, kind, bank)]
        # miss queue
        self.busy = [[False] * UNITS for _ in range(CLIENTS)]
        self.fifo = [deque() for _ in range(BANKS)]
        self.fifo_rr = 0
        self.pending = deque()          # (client, unit), written, not walked
        # walker
        self.slots = 0                  # walk slots not reusable
        self.walks = []                 # (fill at, client, unit) walking
        self.scan_free = 0
        self.fill = None                # [client, unit, grant cycle or None]
        self.fill_next = 0
        self.answers = deque()          # (ready cycle, client, unit)
        self.reset_stats()

    def reset_stats(self):
        self.stats = dict(cycles=0, grant=0, client=0, fill=0, retry=0,
                          rsp=0, max_held=0, held=0, idle_rmw=0,
                          idle_hold=0, idle_none=0, walks=0, pending=0)

    def step(self, t):
        s, rng = self.stats, self.rng
        # walker scan: one walk start per SCAN_CYCLES
        if t >= self.scan_free and self.pending and self.slots < WALK_SLOTS:
            c, u = self.pending.popleft()
            latency = rng.randint(AXI_MIN, AXI_MAX)
            self.walks.append((t + WALK_FRONT + latency, c, u))
            self.slots += 1
            self.scan_free = t + SCAN_CYCLES
        # miss FIFOs: hold from registered count, one head a cycle to the file
        hold = [len(f) >= HOLD_AT for f in self.fifo]
        for k in range(BANKS):
            b = (self.fifo_rr + k) % BANKS
            if self.fifo[b]:
                self.pending.append(self.fifo[b].popleft())
                self.fifo_rr = (b + 1) % BANKS
                break
        # walker fill offer: one fill at a time across all banks
        if self.fill is None and t >= self.fill_next:
            ready = [w for w in self.walks if w[0] <= t]
            if ready:
                w = min(ready)
                self.walks.remove(w)
                self.fill = [w[1], w[2], None]      # client, unit, grant
        # bank arbitration
        want = [[None] * BANKS for _ in range(CLIENTS)]
        for c in range(CLIENTS):
            if not self.held[c]:
                continue
            for e, ent in enumerate(self.entries[c]):
                if ent[0] == WAIT:
                    b = ent[2] % BANKS
                    old = want[c][b]
                    if old is None or ent[1] < self.entries[c][old][1]:
                        want[c][b] = e
        for b in range(BANKS):
            if self.rmw_at[b] == t - 2:
                s['idle_rmw'] += 1
                continue
            if (self.fill and self.fill[1] % BANKS == b
                    and self.fill[2] is None and self.rmw_at[b] != t - 1):
                self.fill[2] = t
                self.rmw_at[b] = t
                s['grant'] += 1
                s['fill'] += 1
                continue
            if hold[b]:
                s['idle_hold'] += 1
                continue
            for k in range(CLIENTS):
                c = (self.rr[b] + k) % CLIENTS
                e = want[c][b]
                if e is not None:
                    self.entries[c][e][0] = INFLIGHT
                    self.compare.setdefault(t + 3, []).append((b, c, e))
                    self.rr[b] = (c + 1) % CLIENTS
                    s['grant'] += 1
                    s['client'] += 1
                    break
            else:
                s['idle_none'] += 1
        # bank compare: hit, miss push or retry
        for b, c, e in self.compare.pop(t, ()):
            u = self.entries[c][e][2]
            if not self.entries[c][e][3]:
                kind = HIT
            elif self.busy[c][u]:
                kind = RETRY
                s['retry'] += 1
            else:
                kind = MISS
                self.busy[c][u] = True
                self.fifo[b].append((c, u))
            self.results.setdefault(t + 1, []).append((c, e, kind, b))
        # walker: fill_done, then one answer a cycle
        grant = self.fill[2] if self.fill else None
        if grant is not None and t == grant + FILL_DONE:
            self.answers.append((t + 1, self.fill[0], self.fill[1]))
            self.fill, self.fill_next = None, t + 1
        answer = None
        for i, (ready, c, u) in enumerate(self.answers):
            if ready <= t and not self.missrsp[c]:
                answer = c
                del self.answers[i]
                self.busy[c][u] = False
                self.slots -= 1
                break
        # slices
        arriving = {}
        for c, e, kind, b in self.results.pop(t, ()):
            arriving.setdefault(c, []).append((b, e, kind))
        for c in range(CLIENTS):
            ents, ing = self.entries[c], self.ingress[c]
            offer = self.offers(c, t)
            held = self.held[c]
            if not (held or ing or offer or self.missrsp[c] or answer == c):
                continue
            ready = len(ing) < INGRESS
            s['held'] += held
            s['max_held'] = max(s['max_held'], held)
            # BLOCKED to WAIT once the miss slot is free
            for ent in ents:
                if ent[0] == BLOCKED and not self.busy[c][ent[2]]:
                    ent[0] = WAIT
            # ingress head to the lowest free entry
            if ing:
                for ent in ents:
                    if ent[0] == FREE:
                        ent[:] = [WAIT, self.seq] + list(ing.popleft())
                        self.seq += 1
                        self.held[c] += 1
                        break
            # output register: miss response, oldest DONE, bypass hit
            rsp = arriving.get(c, ())
            hits = sorted((b, e) for b, e, k in rsp if k == HIT)
            done = [ent for ent in ents if ent[0] == DONE]
            if self.missrsp[c]:
                self.missrsp[c] = False
                out = True
            elif done:
                min(done, key=lambda x: x[1])[0] = FREE
                self.held[c] -= 1
                out = True
            elif hits:
                ents[hits.pop(0)[1]][0] = FREE
                self.held[c] -= 1
                out = True
            else:
                out = False
            s['rsp'] += out
            for b, e in hits:
                ents[e][0] = DONE
            for b, e, kind in rsp:
                if kind == MISS:
                    ents[e][0] = FREE
                    self.held[c] -= 1
                elif kind == RETRY:
                    ents[e][0] = BLOCKED
            if answer == c:
                self.missrsp[c] = True
            # client handshake into the ingress FIFO
            if ready and offer:
                ing.append((self.pick_unit(self.issued[c], rng),
                            rng.random() < self.miss_rate))
                self.issued[c] += 1
        s['cycles'] += 1
        s['walks'] += self.slots
        s['pending'] += len(self.pending)

    def run(self, warmup, cycles):
        for t in range(warmup):
            self.step(t)
        self.reset_stats()
        for t in range(warmup, warmup + cycles):
            self.step(t)
        return self.stats


def random_unit(n, rng):
    return rng.randrange(UNITS)


CASES = {                           # offers(client, cycle), unit, miss rate
    'full': (lambda c, t: True, random_unit, MISS_RATE),
    'full_seq': (lambda c, t: True, lambda n, rng: n % UNITS, MISS_RATE),
    'display': (lambda c, t: c in (14, 15) and (t + 3 * c) % 6 == 0,
                random_unit, MISS_RATE),
    'stream': (lambda c, t: c == 0, lambda n, rng: 0, 0.0),
}


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument('--cycles', type=int, default=50000)
    ap.add_argument('--warmup', type=int, default=5000)
    ap.add_argument('--seed', type=int, default=1)
    ap.add_argument('--entries', type=int, default=ENTRIES)
    ap.add_argument('--min-grant', type=float, default=None)
    args = ap.parse_args()
    start = time.time()
    full = None
    for name, case in CASES.items():
        model = Model(*case, seed=args.seed, entries=args.entries)
        s = model.run(args.warmup, args.cycles)
        n, bc = s['cycles'], s['cycles'] * BANKS
        print(f"{name:8s} grants/cycle {s['grant'] / n:.3f}  "
              f"grant {100 * s['grant'] / bc:.2f}%  "
              f"client {100 * s['client'] / bc:.2f}%  "
              f"fill {100 * s['fill'] / bc:.2f}%  "
              f"retry {100 * s['retry'] / bc:.3f}%  "
              f"rsp/cycle {s['rsp'] / n:.3f}")
        print(f"{'':8s} idle: rmw write {100 * s['idle_rmw'] / bc:.2f}%  "
              f"miss_hold {100 * s['idle_hold'] / bc:.2f}%  "
              f"no request {100 * s['idle_none'] / bc:.2f}%  "
              f"entries held max {s['max_held']} "
              f"mean {s['held'] / n / CLIENTS:.2f}  "
              f"walks {s['walks'] / n:.2f}  pending {s['pending'] / n:.2f}")
        if name == 'full':
            full = 100 * s['grant'] / bc
    print(f"run time {time.time() - start:.1f} s, {args.cycles} cycles "
          f"after {args.warmup} warm-up, seed {args.seed}")
    if args.min_grant is not None and full < args.min_grant:
        print(f"arbitration: full-load grant share {full:.2f}% "
              f"below {args.min_grant}%")
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
