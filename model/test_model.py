#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py : self-test of the MRE reference model
# ---------------------------------------------------------------------------

import random

from mre_model import (POLYNOMIALS, REASON_INVALID_TUNNEL, REASON_MISS, REASON_TTL, REASON_WALK_LIMIT,
                       TABLE_NEXT_HOP, TABLE_NODE, TABLE_TUNNEL, WALK_LIMIT, Descriptor, OrderChecker,
                       Tables, copy_port, crc8, descriptor_key, field_of, next_hop_entry, node_entry,
                       outcome, route_entry, tunnel_entry, way_indexes)


def crc8_bytewise(data, polynomial):
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = ((crc << 1) ^ polynomial if crc & 0x80 else crc << 1) & 0xFF
        table.append(crc)
    crc = 0
    for byte in data:
        crc = table[crc ^ byte]
    return crc


def test_crc_catalog():
    # check values of CRC-8/SMBUS, GSM-A, OPENSAFETY and LTE over "123456789"
    message = int.from_bytes(b"123456789", "big")
    expected = (0xF4, 0x37, 0x3E, 0xEA)
    for polynomial, check in zip(POLYNOMIALS, expected):
        assert crc8(message, 72, polynomial) == check


def test_crc_against_table():
    rng = random.Random(5)
    for _ in range(500):
        key = rng.getrandbits(80)
        data = key.to_bytes(10, "big")
        assert way_indexes(key) == [crc8_bytewise(data, polynomial) for polynomial in POLYNOMIALS]


def test_crc_listed_values():
    assert way_indexes(0x0000_0000_0000_0000_0001) == [0x07, 0x1D, 0x2F, 0x9B]
    assert way_indexes(0xE000_0001_0A00_0001_0007) == [0x55, 0x1F, 0xA3, 0x47]
    assert way_indexes(0) == [0, 0, 0, 0]


def test_descriptor_layout():
    word = Descriptor(handle=0x11223344, ttl=0x55, traffic_class=6, vrf=0xABCD,
                      source=0x0A000001, group=0xE0000102, reserved=0x1F).pack()
    assert field_of(word, 0, 32) == 0x11223344
    assert field_of(word, 32, 8) == 0x55
    assert field_of(word, 40, 3) == 6
    assert field_of(word, 43, 5) == 0x1F
    assert descriptor_key(word) == word >> 48
    assert field_of(descriptor_key(word), 0, 16) == 0xABCD
    assert field_of(descriptor_key(word), 64, 16) == 0xE000
    assert Descriptor.unpack(word).pack() == word


def one_list_world(ports, loop_to=None):
    tables = Tables()
    tables.write(TABLE_NEXT_HOP, 9, next_hop_entry(0x0200_0000_0001, 0x123, 0xF))
    pointers = [0x105 + 0x100 * position for position in range(len(ports))]
    for position, port in enumerate(ports):
        final = position == len(ports) - 1
        following = pointers[loop_to] if final and loop_to is not None else pointers[(position + 1) % len(ports)]
        last = int(final and loop_to is None)
        tables.write(TABLE_NODE, pointers[position],
                     node_entry(following, last, 0x100 + position, 9, port, 0x7FFFF))
    tables.write(TABLE_TUNNEL, 3, tunnel_entry(pointers[0], 0xBEEF1, 1, 0xFFFFFFFF))
    key = 0x1234_5678_9ABC_DEF0_1357
    way = 2
    tables.write(way, way_indexes(key)[way], route_entry(key, 3, 1, (1 << 39) - 1))
    return tables, key, pointers


def descriptor_for(key, ttl=64, traffic_class=5, handle=0xCAFE0001):
    return Descriptor(handle=handle, ttl=ttl, traffic_class=traffic_class,
                      vrf=field_of(key, 0, 16), source=field_of(key, 16, 32), group=field_of(key, 48, 32)).pack()


def test_walk_copy_bits():
    tables, key, pointers = one_list_world([4, 30])
    result = outcome(tables, descriptor_for(key))
    assert result.flow == 2 << 8 | way_indexes(key)[2]
    assert result.cpu is None
    assert result.nodes == tuple(pointers)
    first = result.copies[0]
    assert field_of(first, 0, 32) == 0xCAFE0001
    assert field_of(first, 32, 32) == 0x100 << 12 | 5 << 9 | 0 << 8 | 63
    assert field_of(first, 64, 32) == 0xBEEF1 << 12 | 5 << 9 | 1 << 8 | 63
    assert field_of(first, 96, 48) == 0x0200_0000_0001
    assert field_of(first, 144, 12) == 0x123
    assert field_of(first, 156, 5) == 4
    assert field_of(first, 161, 3) == 0
    assert field_of(first, 164, 8) == 63
    assert field_of(first, 172, 3) == 5
    assert first >> 175 == 0
    assert copy_port(result.copies[1]) == 30


def test_one_node_list():
    tables, key, pointers = one_list_world([9])
    result = outcome(tables, descriptor_for(key))
    assert result.cpu is None
    assert result.nodes == (pointers[0],)
    assert [copy_port(copy) for copy in result.copies] == [9]


def test_cpu_outcomes():
    tables, key, _ = one_list_world([4])
    for ttl in (0, 1):
        result = outcome(tables, descriptor_for(key, ttl=ttl))
        assert result.copies == ()
        assert field_of(result.cpu, 161, 3) == 1 | REASON_TTL << 1
        assert field_of(result.cpu, 164, 8) == ttl
    miss = outcome(tables, descriptor_for(key ^ 1))
    assert field_of(miss.cpu, 162, 2) == REASON_MISS
    assert miss.cpu == 0xCAFE0001 | 1 << 161 | 64 << 164 | 5 << 172

    tables.write(TABLE_TUNNEL, 3, tunnel_entry(0x105, 0xBEEF1, 0))
    invalid = outcome(tables, descriptor_for(key))
    assert field_of(invalid.cpu, 162, 2) == REASON_INVALID_TUNNEL
    assert invalid.flow is None


def test_lowest_way_wins():
    tables, key, _ = one_list_world([4])
    tables.write(TABLE_TUNNEL, 7, tunnel_entry(0x105, 0x00077, 1))
    tables.write(1, way_indexes(key)[1], route_entry(key, 7))
    result = outcome(tables, descriptor_for(key))
    assert result.flow == 1 << 8 | way_indexes(key)[1]
    assert field_of(result.copies[0], 76, 20) == 0x00077
    tables.write(1, way_indexes(key)[1], route_entry(key, 7, valid=0))
    assert outcome(tables, descriptor_for(key)).flow >> 8 == 2


def test_walk_limit():
    tables, key, _ = one_list_world([1, 2, 3], loop_to=1)
    result = outcome(tables, descriptor_for(key))
    assert len(result.copies) == WALK_LIMIT
    assert [copy_port(copy) for copy in result.copies[:6]] == [1, 2, 3, 2, 3, 2]
    assert field_of(result.cpu, 162, 2) == REASON_WALK_LIMIT
    assert field_of(result.cpu, 156, 5) == 0


def test_order_checker():
    tables, key, _ = one_list_world([4, 6])
    words = [descriptor_for(key, handle=handle) for handle in (1, 2)]
    outcomes = [outcome(tables, word) for word in words]
    first, second = outcomes[0].copies, outcomes[1].copies

    def run(stream):
        checker = OrderChecker(outcomes)
        checker.accept(0, 1)
        checker.accept(1, 2)
        for copy in stream:
            checker.receive(copy)
        return checker.finish()

    assert run(list(first) + list(second)) == []
    # port 4 of the later descriptor may pass port 6 of the earlier one
    assert run([first[0], second[0], first[1], second[1]]) == []
    assert run([second[0], first[0], first[1], second[1]])
    assert run([first[0], second[0], second[1], first[1]])
    assert run(list(first) + list(second[:1]))
    assert run(list(first) + list(second) + [second[1]])


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} model tests passed")


if __name__ == "__main__":
    main()
