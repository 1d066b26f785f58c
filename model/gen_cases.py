#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : table images, descriptors and expected copies
# ---------------------------------------------------------------------------

import argparse
import random
import zlib
from pathlib import Path

from mre_model import (LIST_NODES, NEXT_HOP_ENTRIES, ROUTE_ENTRIES, TABLE_NEXT_HOP, TABLE_NODE,
                       TABLE_TUNNEL, WAYS, Descriptor, Tables, field_of, next_hop_entry, node_entry,
                       outcome, route_entry, tunnel_entry, way_indexes)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
END = 0xFFFF
ALL_PORTS = list(range(32))
MISS_STREAM = 2400
STARVE_MISSES = 600
WALK_CONTEXTS = 24


# ---------------------------------------------------------------------------
# Table world
# ---------------------------------------------------------------------------

class World:
    def __init__(self, rng):
        self.rng = rng
        self.tables = Tables()
        self.loads = []
        self.free_nodes = list(range(LIST_NODES))
        rng.shuffle(self.free_nodes)
        self.next_hops = []
        self.route_used = set()
        self.tunnel_count = 0
        self.labels = set()
        self.handles = set()
        self.keys = set()

    def load(self, table, index, data):
        self.tables.write(table, index, data)
        self.loads.append((table, index, data))

    def fresh_label(self):
        while True:
            label = self.rng.getrandbits(20)
            if label not in self.labels:
                self.labels.add(label)
                return label

    def add_next_hops(self, count):
        unused = [index for index in range(NEXT_HOP_ENTRIES) if index not in self.next_hops]
        for index in self.rng.sample(unused, count):
            entry = next_hop_entry(self.rng.getrandbits(48), self.rng.getrandbits(12), self.rng.getrandbits(4))
            self.load(TABLE_NEXT_HOP, index, entry)
            self.next_hops.append(index)

    def node_word(self, next_pointer, last, port):
        return node_entry(next_pointer, last, self.fresh_label(), self.rng.choice(self.next_hops), port,
                          self.rng.getrandbits(19))

    def add_list(self, ports, loop_to=None):
        pointers = [self.free_nodes.pop() for _ in ports]
        for position, port in enumerate(ports):
            final = position == len(ports) - 1
            if not final:
                following, last = pointers[position + 1], 0
            elif loop_to is None:
                # the next pointer of a last node is never followed
                following, last = self.rng.getrandbits(11), 1
            else:
                following, last = pointers[loop_to], 0
            self.load(TABLE_NODE, pointers[position], self.node_word(following, last, port))
        return pointers

    def add_tunnel(self, head, valid=1):
        index = self.tunnel_count
        self.tunnel_count += 1
        self.load(TABLE_TUNNEL, index, tunnel_entry(head, self.rng.getrandbits(20), valid, self.rng.getrandbits(32)))
        return index

    def random_ports(self, length, ports):
        return [self.rng.choice(ports) for _ in range(length)]

    def new_key(self, index0=None):
        while True:
            key = self.rng.getrandbits(80)
            if key in self.keys:
                continue
            if index0 is not None and way_indexes(key)[0] != index0:
                continue
            self.keys.add(key)
            return key

    def slot_of(self, key, way):
        return way, way_indexes(key)[way]

    def free_way(self, key):
        return next(way for way in range(WAYS) if self.slot_of(key, way) not in self.route_used)

    def add_route(self, key, tunnel, way=None, valid=1):
        if way is None:
            way = self.free_way(key)
        slot = self.slot_of(key, way)
        assert slot not in self.route_used
        self.route_used.add(slot)
        self.load(slot[0], slot[1], route_entry(key, tunnel, valid, self.rng.getrandbits(39)))

    def add_flows(self, count, tunnels):
        return [self.add_flow(self.rng.choice(tunnels)) for _ in range(count)]

    def add_flow(self, tunnel, way=None):
        key = self.new_key()
        while way is not None and self.slot_of(key, way) in self.route_used:
            key = self.new_key()
        self.add_route(key, tunnel, way)
        return key

    def descriptor(self, key, ttl=None):
        while True:
            handle = self.rng.getrandbits(32)
            if handle not in self.handles:
                self.handles.add(handle)
                break
        if ttl is None:
            ttl = self.rng.randrange(2, 256)
        return Descriptor(handle=handle, ttl=ttl, traffic_class=self.rng.getrandbits(3),
                          vrf=field_of(key, 0, 16), source=field_of(key, 16, 32),
                          group=field_of(key, 48, 32), reserved=self.rng.getrandbits(5)).pack()

    def tunnels_of_lists(self, count, lengths, ports):
        return [self.add_tunnel(self.add_list(self.random_ports(self.rng.randint(*lengths), ports))[0])
                for _ in range(count)]


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(zlib.crc32(f"{name}:{seed}".encode()))
        self.world = World(self.rng)
        self.descriptors = []
        self.writes = []
        self.current = None
        self.parameters = []

    def send(self, group, key, ttl=None):
        self.descriptors.append((group, self.world.descriptor(key, ttl)))

    def write(self, group, table, index, data):
        if self.current is None:
            self.current = self.world.tables.copy()
        self.current.write(table, index, data)
        self.writes.append((group, table, index, data))

    def entry(self, table, index):
        return (self.current or self.world.tables).read(table, index)



# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def build_workload(case):
    world, rng = case.world, case.rng
    world.add_next_hops(48)

    # mixed flows, lists of 2 to 16
    tunnels = world.tunnels_of_lists(40, (2, 16), ALL_PORTS)
    keys = world.add_flows(96, tunnels)
    for _ in range(480):
        case.send(0, rng.choice(keys))

    # one flow, four branches
    single = world.add_flow(world.add_tunnel(world.add_list(world.random_ports(4, ALL_PORTS))[0]))
    for _ in range(160):
        case.send(1, single)

    # one-branch lists
    short = world.add_flows(16, world.tunnels_of_lists(16, (1, 1), ALL_PORTS))
    for _ in range(240):
        case.send(2, rng.choice(short))

    # one flow, two branches, through every walk context
    pair = world.add_flow(world.add_tunnel(world.add_list(world.random_ports(2, ALL_PORTS))[0]))
    for _ in range(300):
        case.send(3, pair)


def build_backpressure(case):
    world, rng = case.world, case.rng
    ports = list(range(12))
    world.add_next_hops(32)
    tunnels = world.tunnels_of_lists(24, (2, 16), ports)
    keys = world.add_flows(64, tunnels)
    for _ in range(500):
        draw = rng.random()
        if draw < 0.04:
            case.send(0, world.new_key())
        elif draw < 0.06:
            case.send(0, rng.choice(keys), ttl=rng.randrange(2))
        else:
            case.send(0, rng.choice(keys))

    # more copies on one port than its counter can hold
    saturated = 20
    flow = world.add_flow(world.add_tunnel(world.add_list([saturated] * 16)[0]))
    for _ in range(17):
        case.send(1, flow)

    # one walk per context, each parked on a port of its own
    for port in [port for port in ALL_PORTS if port != saturated][-24:]:
        case.send(2, world.add_flow(world.add_tunnel(world.add_list([port, port])[0])))
    case.parameters = [saturated]


def build_flow_order(case):
    world = case.world
    stalled = 3
    world.add_next_hops(16)
    first = world.add_tunnel(world.add_list([5, stalled, 7])[0])
    second = world.add_tunnel(world.add_list([9, stalled, 11])[0])
    unrelated = world.add_tunnel(world.add_list([5, 7, 9, 11, 13])[0])
    other = world.add_tunnel(world.add_list([13, 5])[0])

    # three keys on one way-0 index, each in its own route entry
    moved = world.new_key()
    index0 = way_indexes(moved)[0]
    world.add_route(moved, first)
    sharing = world.new_key(index0)
    world.add_route(sharing, unrelated)
    third = world.new_key(index0)
    world.add_route(third, other)

    for _ in range(3):
        case.send(0, moved)
    for position in range(10):
        case.send(1, sharing if position % 3 else third)
    for _ in range(3):
        case.send(2, moved)
    for _ in range(4):
        case.send(3, sharing)

    case.write(2, 0, index0, route_entry(moved, second, 1, world.rng.getrandbits(39)))
    case.parameters = [stalled]

    # one flow of one-node lists, back to back
    lone = world.add_flow(world.add_tunnel(world.add_list([13])[0]))
    for _ in range(200):
        case.send(4, lone)

    # seven walks, each parked on a port of its own
    for port in range(20, 27):
        case.send(5, world.add_flow(world.add_tunnel(world.add_list([port])[0])))

    # one flow of one-node lists, sent in paced bursts
    paced = world.add_flow(world.add_tunnel(world.add_list([28])[0]))
    for _ in range(8 * 24):
        case.send(6, paced)

    # one flow of one-node lists, two for each walk context
    turn = world.add_flow(world.add_tunnel(world.add_list([30])[0]))
    for _ in range(2 * WALK_CONTEXTS):
        case.send(7, turn)


def build_cpu_copies(case):
    world, rng = case.world, case.rng
    world.add_next_hops(32)
    tunnels = world.tunnels_of_lists(16, (2, 8), ALL_PORTS)
    hits = world.add_flows(32, tunnels)

    # invalid tunnels
    dead = [world.add_tunnel(world.add_list([1, 2])[0], valid=0) for _ in range(4)]
    invalid = world.add_flows(8, dead)

    # keys valid in two ways, and keys stored only in a high way
    doubled = []
    while len(doubled) < 6:
        key = world.new_key()
        low, high = sorted(rng.sample(range(WAYS), 2))
        if {world.slot_of(key, low), world.slot_of(key, high)} & world.route_used:
            continue
        world.add_route(key, rng.choice(tunnels), way=low)
        world.add_route(key, rng.choice(tunnels + dead), way=high)
        doubled.append(key)
    high_only = [world.add_flow(rng.choice(tunnels), way=way) for way in (1, 2, 3, 3)]

    misses = [world.new_key() for _ in range(40)]
    for _ in range(300):
        draw = rng.random()
        if draw < 0.15:
            case.send(0, rng.choice(misses))
        elif draw < 0.25:
            case.send(0, rng.choice(invalid))
        elif draw < 0.35:
            case.send(0, rng.choice(hits + invalid + misses), ttl=rng.randrange(2))
        elif draw < 0.45:
            case.send(0, rng.choice(doubled + high_only))
        else:
            case.send(0, rng.choice(hits))

    # burst of CPU copies
    for _ in range(32):
        case.send(1, rng.choice(misses + invalid))

    # long lists with a miss every 20 cycles
    long_tunnels = world.tunnels_of_lists(8, (16, 16), ALL_PORTS)
    long_flows = world.add_flows(8, long_tunnels)
    for _ in range(200):
        case.send(2, rng.choice(long_flows))
    for _ in range(80):
        case.send(3, rng.choice(misses))

    # a CPU copy from every descriptor, for table accesses to wait behind
    for _ in range(MISS_STREAM):
        if rng.random() < 0.1:
            case.send(4, rng.choice(hits + misses), ttl=rng.randrange(2))
        else:
            case.send(4, rng.choice(misses))

    # four walks of one flow, then a miss at every edge
    starved = world.add_flow(world.add_tunnel(world.add_list(rng.sample(ALL_PORTS, 4))[0]))
    for _ in range(4):
        case.send(5, starved)
    for _ in range(STARVE_MISSES):
        case.send(6, rng.choice(misses))


def build_table_access(case):
    world, rng = case.world, case.rng
    world.add_next_hops(40)
    long_hops = list(world.next_hops)
    world.add_next_hops(24)
    short_hops = world.next_hops[len(long_hops):]

    # long lists, for route and tunnel writes
    world.next_hops = long_hops
    long_tunnels = world.tunnels_of_lists(32, (8, 16), ALL_PORTS)
    long_keys = world.add_flows(64, long_tunnels)
    late_keys = [world.new_key() for _ in range(6)]

    # short lists on sixteen ports, for node and next-hop writes
    world.next_hops = short_hops
    short_lists = [world.add_list(world.random_ports(rng.randint(2, 4), list(range(16)))) for _ in range(24)]
    short_tunnels = [world.add_tunnel(pointers[0]) for pointers in short_lists]
    short_keys = world.add_flows(48, short_tunnels)

    # node and next-hop writes during walks, last nodes included
    for _ in range(500):
        case.send(0, rng.choice(short_keys))
    for step in range(64):
        if step % 4 == 3:
            index = rng.choice(short_hops)
            case.write(0, TABLE_NEXT_HOP, index,
                       next_hop_entry(rng.getrandbits(48), rng.getrandbits(12), rng.getrandbits(4)))
        else:
            pointers = rng.choice(short_lists)
            pointer = pointers[-1] if step % 4 == 1 else rng.choice(pointers)
            word = case.entry(TABLE_NODE, pointer) & ~(0xFFFFF << 32) | world.fresh_label() << 32
            case.write(0, TABLE_NODE, pointer, word)

    # route and tunnel writes under full descriptor rate
    for position in range(400):
        if position % 20 == 7:
            case.send(1, late_keys[(position // 20) % len(late_keys)])
        else:
            case.send(1, rng.choice(long_keys))
    for step in range(30):
        kind = step % 5
        if kind == 0:
            table, index = rng.choice(sorted(world.route_used))
            case.write(1, table, index, case.entry(table, index))
        elif kind == 1:
            tunnel = rng.choice(long_tunnels)
            case.write(1, TABLE_TUNNEL, tunnel, case.entry(TABLE_TUNNEL, tunnel) ^ rng.getrandbits(20) << 11)
        elif kind == 2:
            key = rng.choice(long_keys)
            way, index, _ = case.current.lookup(key)
            case.write(1, way, index, route_entry(key, rng.choice(long_tunnels), 1, rng.getrandbits(39)))
        elif kind == 3:
            key = late_keys[step // 5]
            way, index = world.slot_of(key, world.free_way(key))
            world.route_used.add((way, index))
            case.write(1, way, index, route_entry(key, rng.choice(long_tunnels), 1, rng.getrandbits(39)))
        else:
            tunnel = rng.choice(long_tunnels)
            case.write(1, TABLE_TUNNEL, tunnel, case.entry(TABLE_TUNNEL, tunnel))


def build_fence(case):
    world, rng = case.world, case.rng
    parked_port = 6
    world.add_next_hops(16)
    old_list = world.add_list([4, parked_port, 8])
    new_list = world.add_list([4, parked_port])
    other_list = world.add_list([10, 12])
    tunnel = world.add_tunnel(old_list[0])
    reused_tunnel = world.add_tunnel(other_list[0])
    filler_tunnels = world.tunnels_of_lists(6, (2, 6), [port for port in ALL_PORTS if port != parked_port])

    fenced = world.add_flow(tunnel)
    reused = world.add_flow(reused_tunnel)
    fillers = world.add_flows(12, filler_tunnels)

    case.send(0, fenced)
    for _ in range(12):
        case.send(0, rng.choice(fillers))
    for _ in range(2):
        case.send(1, fenced)
    for _ in range(8):
        case.send(1, rng.choice(fillers))
    for position in range(12):
        case.send(2, reused if position % 2 else rng.choice([fenced] + fillers))

    # relink while parked, then reuse the old nodes after the fence
    case.write(1, TABLE_TUNNEL, tunnel, tunnel_entry(new_list[0], rng.getrandbits(20), 1, rng.getrandbits(32)))
    ports = [14, 16, 18]
    for position, pointer in enumerate(old_list):
        final = position == len(old_list) - 1
        following = rng.getrandbits(11) if final else old_list[position + 1]
        case.write(2, TABLE_NODE, pointer, world.node_word(following, int(final), ports[position]))
    case.write(2, TABLE_TUNNEL, reused_tunnel,
               tunnel_entry(old_list[0], rng.getrandbits(20), 1, rng.getrandbits(32)))
    case.parameters = [parked_port]


def build_loop(case):
    world, rng = case.world, case.rng
    world.add_next_hops(16)
    loop_ports = [2, 3, 4, 5, 6]
    self_port = 7
    looping = world.add_tunnel(world.add_list(loop_ports, loop_to=1)[0])
    self_loop = world.add_tunnel(world.add_list([self_port], loop_to=0)[0])
    tunnels = world.tunnels_of_lists(8, (2, 8), list(range(8, 32)))
    loop_key = world.add_flow(looping)
    self_key = world.add_flow(self_loop)
    keys = world.add_flows(16, tunnels)

    case.send(0, loop_key)
    for _ in range(30):
        case.send(0, rng.choice(keys))
    case.send(0, self_key)
    for _ in range(30):
        case.send(0, rng.choice(keys))
    case.send(0, loop_key)
    for _ in range(20):
        case.send(0, rng.choice(keys))
    case.parameters = [loop_ports[2]]

    # the self-looping list alone, then two nodes on its port
    case.send(1, self_key)
    case.send(2, world.add_flow(world.add_tunnel(world.add_list([self_port, self_port])[0])))


def build_reset_pool(case, pool):
    world, rng = case.world, case.rng
    world.add_next_hops(32)
    tunnels = world.tunnels_of_lists(24, (2, 12), ALL_PORTS)
    keys = world.add_flows(64, tunnels)
    misses = [world.new_key() for _ in range(8)]
    for _ in range(pool):
        draw = rng.random()
        if draw < 0.05:
            case.send(0, rng.choice(misses))
        elif draw < 0.07:
            case.send(0, rng.choice(keys), ttl=rng.randrange(2))
        else:
            case.send(0, rng.choice(keys))


def scratch_entries(case):
    world = case.world
    next_hop = next(index for index in range(NEXT_HOP_ENTRIES) if index not in world.next_hops)
    node = world.free_nodes.pop()
    way, index = next((3, index) for index in range(ROUTE_ENTRIES) if (3, index) not in world.route_used)
    world.route_used.add((way, index))
    return [next_hop, node, way << 8 | index]


def build_reset_core(case):
    world = case.world
    build_reset_pool(case, 900)

    # after each reset: a credit at R for all but one copy on one port
    credit_port, credit_count = 17, 3
    ports = [port for port in ALL_PORTS if port != credit_port]
    for _ in range(8):
        chosen = world.random_ports(4, ports) + [credit_port] * (credit_count + 1)
        case.rng.shuffle(chosen)
        tunnel = world.add_tunnel(world.add_list(chosen)[0])
        case.send(1, world.add_flow(tunnel))
    case.parameters = [credit_port, credit_count]


def build_reset_apb(case):
    build_reset_pool(case, 1000)
    case.parameters = scratch_entries(case)


def build_reset_both(case):
    build_reset_pool(case, 1500)
    case.parameters = scratch_entries(case)


RUNS = {
    "workload": (build_workload, (1, 2)),
    "backpressure": (build_backpressure, (1, 2)),
    "flow_order": (build_flow_order, (1,)),
    "cpu_copies": (build_cpu_copies, (1,)),
    "table_access": (build_table_access, (1,)),
    "fence": (build_fence, (1,)),
    "loop": (build_loop, (1,)),
    "reset_core": (build_reset_core, (1,)),
    "reset_apb": (build_reset_apb, (1,)),
    "reset_both": (build_reset_both, (1,)),
}


# ---------------------------------------------------------------------------
# Expected copies per table version
# ---------------------------------------------------------------------------

def outcome_ranges(case):
    versions = [case.world.tables]
    for _, table, index, data in case.writes:
        tables = versions[-1].copy()
        tables.write(table, index, data)
        versions.append(tables)

    ranges = []
    for position, (_, word) in enumerate(case.descriptors):
        current = None
        for version, tables in enumerate(versions):
            result = outcome(tables, word)
            if current is not None and current[3] == result:
                current[2] = version
            else:
                current = [position, version, version, result]
                ranges.append(current)
    return ranges


# ---------------------------------------------------------------------------
# Hex files
# ---------------------------------------------------------------------------

def hex_line(value, bits):
    return f"{value:0{bits // 4}x}"


def write_hex(path, header, lines):
    path.write_text("\n".join([header] + lines) + "\n")


def emit(case):
    folder = CASES_DIR / f"{case.name}_{case.seed}"
    folder.mkdir(parents=True, exist_ok=True)
    header = f"// generated by model/gen_cases.py --run {case.name} --seed {case.seed}; do not edit"

    def entry_line(group, table, index, data):
        return hex_line(group << 160 | table << 144 | index << 128 | data, 176)

    load = [entry_line(0, table, index, data) for table, index, data in case.world.loads]
    load.append(entry_line(END, END, 0, 0))
    write_hex(folder / "load.hex", header, load)

    writes = [entry_line(*item) for item in case.writes]
    writes.append(entry_line(END, END, 0, 0))
    write_hex(folder / "writes.hex", header, writes)

    descriptors = [hex_line(group << 128 | word, 144) for group, word in case.descriptors]
    descriptors.append(hex_line(END << 128, 144))
    write_hex(folder / "descriptors.hex", header, descriptors)

    outcomes = []
    copies = []
    for position, first, last, result in outcome_ranges(case):
        flow = END if result.flow is None else result.flow
        cpu = result.cpu or 0
        outcomes.append(hex_line(position << 256 | first << 240 | last << 224 | flow << 208
                                 | len(result.copies) << 192 | cpu, 272))
        copies.extend(hex_line(node << 192 | copy, 208) for node, copy in zip(result.nodes, result.copies))
    outcomes.append(hex_line(END << 256, 272))
    write_hex(folder / "outcomes.hex", header, outcomes)
    write_hex(folder / "copies.hex", header, copies)

    write_hex(folder / "parameters.hex", header, [hex_line(value, 32) for value in case.parameters + [0]])
    return len(case.descriptors), len(outcomes) - 1, len(copies), len(case.writes)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("--run", choices=sorted(RUNS), help="only this run")
    parser.add_argument("--seed", type=int, help="only this seed")
    arguments = parser.parse_args()

    for name, (build, seeds) in RUNS.items():
        if arguments.run and name != arguments.run:
            continue
        for seed in seeds:
            if arguments.seed is not None and seed != arguments.seed:
                continue
            case = Case(name, seed)
            build(case)
            counts = emit(case)
            print(f"{name}_{seed}: {counts[0]} descriptors, {counts[1]} outcomes, "
                  f"{counts[2]} copies, {counts[3]} writes")


if __name__ == "__main__":
    main()
