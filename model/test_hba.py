"""Reference model against cases worked by hand from the interface specification."""

import functools
import hashlib
import random
import subprocess
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hba  # noqa: E402
from hba import (  # noqa: E402
    KIND_BEACON, KIND_EPOCH, KIND_EVICT, KIND_SKETCH, KIND_TRAFFIC,
    REG_BEACON_CFG, REG_BEACON_GAP, REG_BYTES_THR_HI, REG_BYTES_THR_LO, REG_CTRL, REG_EPOCH,
    REG_EPOCH_CFG, REG_ID, REG_REPORT_EN, REG_SKETCH_THR, REG_STATUS, REG_SYN_THR,
)

ROOT = Path(__file__).resolve().parent.parent
CHECKER = ROOT / "scripts" / "model_check.py"

SLICE = 2
SYN = 0x02
ACK = 0x10
RST = 0x04
FIN = 0x01
ALL_KINDS = 0x1F


# stimulus helpers

@functools.lru_cache(maxsize=None)
def addresses_at(index, count=3, slice_number=SLICE):
    found = []
    address = 0x0A00_0000
    while len(found) < count:
        if hba.host_slice(address) == slice_number and hba.host_index(address) == index:
            found.append(address)
        address += 1
    return tuple(found)


@functools.lru_cache(maxsize=None)
def hosts(count, slice_number=SLICE):
    """Hosts of one slice, each at an index of its own."""
    found = {}
    address = 0x0B00_0000
    while len(found) < count:
        if hba.host_slice(address) == slice_number and hba.host_index(address) not in found:
            found[hba.host_index(address)] = address
        address += 1
    return tuple(found.values())


@functools.lru_cache(maxsize=None)
def destination(register, rank, skip=0):
    address = 0xC000_0000
    while True:
        if hba.sketch_position(address) == (register, rank):
            if skip == 0:
                return address
            skip -= 1
        address += 1


def update(source, timestamp=0, dst=0xC0A8_0001, byte_delta=1, packet_delta=1, flags=ACK, dst_port=8080):
    return hba.pack_update(src_addr=source, dst_addr=dst, byte_delta=byte_delta, packet_delta=packet_delta,
                           tcp_flags=flags, dst_port=dst_port, timestamp=timestamp)


def configured(report_enable=ALL_KINDS, bytes_threshold=1 << 39, syn_threshold=0xFFFF, sketch_threshold=0,
               streak_threshold=255, tolerance_shift=2, gap=0, epoch_shift=10, beacon_shift=0, progress=None):
    model = hba.Slice(progress)
    model.write(REG_EPOCH_CFG, epoch_shift | beacon_shift << 8)
    model.write(REG_REPORT_EN, report_enable)
    model.write(REG_BYTES_THR_LO, bytes_threshold & 0xFFFF_FFFF)
    model.write(REG_BYTES_THR_HI, bytes_threshold >> 32)
    model.write(REG_SYN_THR, syn_threshold)
    model.write(REG_SKETCH_THR, sketch_threshold)
    model.write(REG_BEACON_CFG, streak_threshold | tolerance_shift << 8)
    model.write(REG_BEACON_GAP, gap)
    model.write(REG_CTRL, 1 | SLICE << 8)
    return model


def fields(report):
    return hba.unpack_report(report.word)


def report_word(kind, address, epoch, bytes_=0, packets=0, updates=0, syn=0, rst=0, lowport=0,
                hsum=0x200000, zeros=64, cand=0, streak=0, slice_number=SLICE):
    """A report packed by hand from the format table."""
    return (kind | slice_number << 5 | address << 8 | epoch << 40 | bytes_ << 56 | packets << 96
            | updates << 120 | syn << 136 | rst << 152 | lowport << 168 | hsum << 184 | zeros << 208
            | cand << 216 | streak << 248)


# hashing

def test_hash_worked_example():
    assert hba.source_hash(0x0A00_0001) == 0x4131_AD64
    assert hba.host_slice(0x0A00_0001) == 2
    assert hba.host_index(0x0A00_0001) == 0x164
    assert hba.host_index(0x0A00_0001) & 3 == 0
    assert hba.destination_hash(0xC0A8_0001) == 0xF59F_97D5
    assert hba.sketch_position(0xC0A8_0001) == (21, 1)


def reflect(value, width):
    return int(f"{value:0{width}b}"[::-1], 2)


def test_source_hash_matches_zlib():
    # zlib computes the reflected CRC of the same polynomial, so reflect the input bytes and the result.
    generator = random.Random(7)
    for _ in range(200):
        address = generator.getrandbits(32)
        data = bytes(reflect(byte, 8) for byte in address.to_bytes(4, "big"))
        raw = zlib.crc32(data, 0xFFFF_FFFF) ^ 0xFFFF_FFFF
        assert hba.source_hash(address) == reflect(raw, 32)


def test_crc_is_linear_in_the_address():
    generator = random.Random(11)
    for _ in range(100):
        a = generator.getrandbits(32)
        b = generator.getrandbits(32)
        assert hba.destination_hash(a ^ b) == hba.destination_hash(a) ^ hba.destination_hash(b)
    assert hba.destination_hash(1) == 0x1EDC_6F41
    assert hba.source_hash(1) == 0x04C1_1DB7


@pytest.mark.parametrize("digest, register, rank", [
    (0x8000_0000 | 0x15, 21, 1),
    (0x4000_0000, 0, 2),
    (0x0004_0000 | 0x3F, 63, 14),
    (0x0002_0000, 0, 15),
    (0x0001_0000, 0, 15),
    (0x0000_0040, 0, 15),
    (0x0000_003F, 63, 15),
])
def test_register_and_rank(digest, register, rank):
    assert hba.register_rank(digest) == (register, rank)


# counters

def test_counters_and_flags():
    model = configured()
    host = hosts(1)[0]
    model.update(update(host, byte_delta=1500, packet_delta=3, flags=SYN, dst_port=22))
    model.update(update(host, byte_delta=40, packet_delta=1, flags=SYN | ACK, dst_port=1023))
    model.update(update(host, byte_delta=60, packet_delta=2, flags=RST | ACK, dst_port=1024))
    model.update(update(host, byte_delta=0, packet_delta=0, flags=SYN | RST | FIN, dst_port=443))
    entry = model.host(host)
    assert (entry.bytes, entry.packets, entry.updates) == (1600, 6, 4)
    assert (entry.syn, entry.rst, entry.lowport) == (2, 2, 3)


def test_byte_counter_saturates_at_40_bits():
    model = configured()
    host = hosts(1)[0]
    for _ in range(256):
        model.update(update(host, byte_delta=0xFFFF_FFFF, packet_delta=0xFFFF))
    assert model.host(host).bytes == 256 * 0xFFFF_FFFF == (1 << 40) - 256
    assert model.host(host).packets == 256 * 0xFFFF == (1 << 24) - 256
    model.update(update(host, byte_delta=0xFFFF_FFFF, packet_delta=0xFFFF))
    assert model.host(host).bytes == (1 << 40) - 1
    assert model.host(host).packets == (1 << 24) - 1
    model.update(update(host, byte_delta=5, packet_delta=5))
    assert model.host(host).bytes == (1 << 40) - 1
    assert model.host(host).packets == (1 << 24) - 1


def test_16_bit_counters_saturate():
    model = configured()
    host = hosts(1)[0]
    model.update(update(host))
    entry = model.host(host)
    entry.updates = entry.syn = entry.rst = entry.lowport = 0xFFFE
    model.update(update(host, flags=SYN | RST, dst_port=0))
    entry = model.host(host)
    assert (entry.updates, entry.syn, entry.rst, entry.lowport) == (0xFFFF,) * 4
    model.update(update(host, flags=SYN | RST, dst_port=0))
    entry = model.host(host)
    assert (entry.updates, entry.syn, entry.rst, entry.lowport) == (0xFFFF,) * 4


# sketch

def test_empty_sketch_and_first_register():
    model = configured()
    host = hosts(1)[0]
    model.update(update(host, dst=destination(5, 1)))
    entry = model.host(host)
    # 0x200000 loses 2^15 for a register at 0 and gains 2^14 for rank 1
    assert entry.hsum == 0x1FC000
    assert entry.zeros == 63


def test_sketch_raise_keep_and_second_register():
    model = configured()
    host = hosts(1)[0]
    model.update(update(host, dst=destination(5, 1)))
    model.update(update(host, dst=destination(5, 3)))
    entry = model.host(host)
    assert entry.hsum == 0x1FC000 - 0x4000 + 0x1000 == 0x1F9000
    assert entry.zeros == 63
    model.update(update(host, dst=destination(5, 2)))
    entry = model.host(host)
    assert (entry.hsum, entry.zeros) == (0x1F9000, 63)
    model.update(update(host, dst=destination(5, 3, skip=1)))
    entry = model.host(host)
    assert (entry.hsum, entry.zeros) == (0x1F9000, 63)
    model.update(update(host, dst=destination(40, 2)))
    entry = model.host(host)
    assert entry.hsum == 0x1F9000 - 0x8000 + 0x2000 == 0x1F3000
    assert entry.zeros == 62
    assert entry.registers[5] == 3 and entry.registers[40] == 2


def test_sketch_every_register_at_rank_one():
    model = configured()
    host = hosts(1)[0]
    for register in range(64):
        model.update(update(host, dst=destination(register, 1)))
    entry = model.host(host)
    assert entry.hsum == 64 * 0x4000 == 0x100000
    assert entry.zeros == 0


# beacon

def beacon_state(model, host):
    beacon = model.host(host).beacon
    return beacon.cand, beacon.last, beacon.mean, beacon.dev, beacon.streak, beacon.crossed


def test_beacon_steps():
    model = configured(gap=5, tolerance_shift=2, streak_threshold=3, epoch_shift=40, report_enable=0)
    host = hosts(1)[0]
    first = 0x0808_0808
    second = 0x0808_0404
    model.update(update(host, timestamp=100, dst=first))
    assert beacon_state(model, host) == (first, 100, 0, 0, 0, False)
    model.update(update(host, timestamp=110, dst=first))
    assert beacon_state(model, host) == (first, 110, 10, 0, 1, False)
    # interval 11, error 1, tolerance (10 >> 2) + 0 = 2
    model.update(update(host, timestamp=121, dst=first))
    assert beacon_state(model, host) == (first, 121, 10, 0, 2, False)
    # interval 9, mean 10 + floor(-1/8) = 9, streak 3 reaches the threshold
    model.update(update(host, timestamp=130, dst=first))
    assert beacon_state(model, host) == (first, 130, 9, 0, 3, True)
    # interval 2 is below the gap
    model.update(update(host, timestamp=132, dst=first))
    assert beacon_state(model, host) == (first, 132, 9, 0, 3, True)
    # interval 28, error 19 above (9 >> 2) + 0, so the streak restarts and the flag stays
    model.update(update(host, timestamp=160, dst=first))
    assert beacon_state(model, host) == (first, 160, 28, 0, 1, True)
    model.update(update(host, timestamp=170, dst=second))
    assert beacon_state(model, host) == (second, 170, 0, 0, 0, True)


def test_beacon_mean_and_deviation_round_down():
    model = configured(gap=0, tolerance_shift=2, epoch_shift=40)
    host = hosts(1)[0]
    target = 0x0808_0808
    for time in (1000, 1080):
        model.update(update(host, timestamp=time, dst=target))
    assert beacon_state(model, host)[2:5] == (80, 0, 1)
    # interval 100, error 20 at most (80 >> 2) + 0
    model.update(update(host, timestamp=1180, dst=target))
    assert beacon_state(model, host)[2:5] == (82, 2, 2)
    # interval 70, error 12: mean 82 + floor(-12/8) = 80, dev 2 + floor(10/8) = 3
    model.update(update(host, timestamp=1250, dst=target))
    assert beacon_state(model, host)[2:5] == (80, 3, 3)
    # interval 80, error 0: dev 3 + floor(-3/8) = 2
    model.update(update(host, timestamp=1330, dst=target))
    assert beacon_state(model, host)[2:5] == (80, 2, 4)


def test_beacon_time_wraps_and_shifts():
    model = configured(gap=0, epoch_shift=40, beacon_shift=0)
    host = hosts(1)[0]
    target = 0x0808_0808
    model.update(update(host, timestamp=(1 << 24) - 5, dst=target))
    model.update(update(host, timestamp=(1 << 24) + 5, dst=target))
    assert beacon_state(model, host)[1:5] == (5, 10, 0, 1)

    model = configured(gap=0, epoch_shift=40, beacon_shift=4)
    model.update(update(host, timestamp=0x1234_5678, dst=target))
    assert beacon_state(model, host)[1] == 0x23_4567


def test_beacon_streak_saturates():
    model = configured(gap=0, epoch_shift=40)
    host = hosts(1)[0]
    target = 0x0808_0808
    model.update(update(host, timestamp=0, dst=target))
    model.update(update(host, timestamp=50, dst=target))
    model.host(host).beacon.streak = 255
    model.update(update(host, timestamp=100, dst=target))
    assert beacon_state(model, host)[4] == 255


# allocation, eviction and epochs

def test_new_host_then_added():
    model = configured()
    host = addresses_at(0x164)[0]
    assert model.update(update(host, byte_delta=10)) == []
    assert model.update(update(host, byte_delta=20)) == []
    entry = model.entry(0x164)
    assert (entry.address, entry.epoch, entry.bytes, entry.updates) == (host, 0, 30, 2)


def test_eviction_report_carries_state_before_update():
    model = configured()
    first, second = addresses_at(0x164)[:2]
    model.update(update(first, byte_delta=10, dst=destination(3, 2), flags=SYN))
    model.update(update(first, byte_delta=20, dst=destination(3, 2, skip=1), dst_port=80))
    reports = model.update(update(second, byte_delta=7))
    assert [report.word for report in reports] == [
        report_word(KIND_EVICT, first, 0, bytes_=30, packets=2, updates=2, syn=1, lowport=1,
                    hsum=0x200000 - 0x8000 + 0x2000, zeros=63, cand=destination(3, 2, skip=1))
    ]
    entry = model.entry(0x164)
    assert (entry.address, entry.bytes, entry.updates) == (second, 7, 1)
    assert model.stats[hba.STAT_EVICTIONS] == 1
    assert model.stats[hba.STAT_RPT_EVICT] == 1


def test_eviction_counted_when_its_report_is_disabled():
    model = configured(report_enable=ALL_KINDS & ~KIND_EVICT)
    first, second = addresses_at(0x164)[:2]
    model.update(update(first))
    assert model.update(update(second)) == []
    assert model.stats[hba.STAT_EVICTIONS] == 1
    assert model.stats[hba.STAT_RPT_EVICT] == 0


def test_own_host_of_older_epoch():
    model = configured(progress=lambda n: 0)
    host = addresses_at(0x164)[0]
    other = addresses_at(0x165)[0]
    model.update(update(host, timestamp=100, byte_delta=9))
    model.update(update(other, timestamp=1 << 10))
    assert model.epoch == 1
    reports = model.update(update(host, timestamp=(1 << 10) + 1, byte_delta=4))
    assert [fields(report)["kind"] for report in reports] == [KIND_EPOCH]
    assert fields(reports[0])["epoch"] == 0
    assert fields(reports[0])["bytes"] == 9
    entry = model.entry(0x164)
    assert (entry.epoch, entry.bytes, entry.updates) == (1, 4, 1)
    assert model.stats[hba.STAT_EVICTIONS] == 0


def test_other_host_of_older_epoch_is_an_epoch_report():
    model = configured(progress=lambda n: 0)
    first, second = addresses_at(0x164)[:2]
    other = addresses_at(0x165)[0]
    model.update(update(first, timestamp=0))
    model.update(update(other, timestamp=1 << 10))
    reports = model.update(update(second, timestamp=1 << 10))
    assert [fields(report)["kind"] for report in reports] == [KIND_EPOCH]
    assert fields(reports[0])["address"] == first
    assert model.stats[hba.STAT_EVICTIONS] == 0
    assert model.stats[hba.STAT_RPT_EPOCH] == 1


def test_epoch_rules():
    model = configured(epoch_shift=0, progress=lambda n: 1024)
    host = hosts(1)[0]
    model.update(update(host, timestamp=5))
    assert model.epoch == 5 and model.sweep_next is None
    # an older epoch counts in the current one
    model.update(update(host, timestamp=(1 << 16) + 3))
    assert model.epoch == 5 and model.host(host).updates == 2
    # exactly half the range ahead is not newer
    model.update(update(host, timestamp=(1 << 17) + 5 + 32768))
    assert model.epoch == 5
    model.update(update(host, timestamp=(1 << 18) + 5 + 32767))
    assert model.epoch == (5 + 32767) % 65536
    assert model.sweep_next == 0
    model.update(update(host, timestamp=(1 << 19) + 65535))
    assert model.epoch == 65535
    model.update(update(host, timestamp=(1 << 20)))
    assert model.epoch == 0


def test_first_update_sets_epoch_without_sweep():
    model = configured()
    assert model.read(hba.REG_STATUS)[0] >> 4 & 1 == 0
    model.update(update(hosts(1)[0], timestamp=7 << 10))
    assert model.epoch == 7
    assert model.read(REG_EPOCH) == (7, False)
    assert model.sweep_next is None


# sweeps

def old_epoch_table(model, count):
    """Fills count hosts in epoch 0 and returns them by index."""
    chosen = hosts(count)
    for number, host in enumerate(chosen):
        model.update(update(host, timestamp=number, byte_delta=100 + number))
    return sorted(chosen, key=hba.host_index)


def test_sweep_reports_every_old_host_in_index_order():
    model = configured(progress=lambda n: 1024)
    old = old_epoch_table(model, 6)
    advancing = hosts(7)[6]
    assert model.update(update(advancing, timestamp=1 << 10)) == []
    assert model.sweep_next == 0
    later = hosts(9)[8]
    reports = model.update(update(later, timestamp=(1 << 10) + 1))
    assert [fields(report)["address"] for report in reports] == old
    assert all(fields(report)["kind"] == KIND_EPOCH and fields(report)["epoch"] == 0 for report in reports)
    assert all(report.origin == "sweep" for report in reports)
    assert all(model.entry(hba.host_index(host)) is None for host in old)
    assert model.entry(hba.host_index(advancing)).epoch == 1
    assert model.sweep_next is None


def test_sweep_or_update_give_the_same_report():
    host = hosts(1)[0]
    index = hba.host_index(host)
    advancing = addresses_at(index + 1 if index < 1023 else index - 1)[0]
    words = []
    for progress in (lambda n: 1024, lambda n: 0):
        model = configured(progress=progress)
        model.update(update(host, timestamp=0, byte_delta=77, flags=SYN))
        model.update(update(advancing, timestamp=1 << 10))
        reports = model.update(update(host, timestamp=(1 << 10) + 2, byte_delta=5))
        words.append([report.word for report in reports])
        entry = model.host(host)
        assert (entry.epoch, entry.bytes, entry.updates) == (1, 5, 1)
    assert words[0] == words[1]
    assert len(words[0]) == 1
    assert hba.unpack_report(words[0][0])["bytes"] == 77


def test_sweep_progress_splits_at_an_index():
    model = configured()
    old = old_epoch_table(model, 8)
    boundary = hba.host_index(old[4])
    model.sweep_progress = lambda n: boundary if n == 1 else 1024
    model.update(update(hosts(9)[8], timestamp=1 << 10))
    first = model.update(update(old[5], timestamp=(1 << 10) + 1))
    assert [fields(report)["address"] for report in first] == old[:4] + [old[5]]
    assert [report.origin for report in first] == ["sweep"] * 4 + ["update"]
    second = model.update(update(old[0], timestamp=(1 << 10) + 2))
    assert [fields(report)["address"] for report in second] == [old[4], old[6], old[7]]
    assert model.entry(hba.host_index(old[0])).epoch == 1


def test_sweep_restarts_when_the_epoch_advances_again():
    model = configured()
    old = old_epoch_table(model, 4)
    middle = hba.host_index(old[2])
    model.sweep_progress = lambda n: middle
    model.update(update(hosts(6)[5], timestamp=1 << 10))
    late = hosts(5)[4]
    reports = model.update(update(late, timestamp=(1 << 10) + 1))
    assert [fields(report)["address"] for report in reports] == old[:2]
    model.sweep_progress = lambda n: 0
    model.update(update(hosts(7)[6], timestamp=2 << 10))
    assert model.sweep_next == 0
    reports = model.finish_sweep()
    addresses = [fields(report)["address"] for report in reports]
    assert sorted(addresses, key=hba.host_index) == addresses
    assert set(addresses) == set(old[2:]) | {late, hosts(6)[5]}
    assert {fields(report)["epoch"] for report in reports} == {0, 1}


def advanced(timestamp, epoch):
    """The first timestamp from timestamp on whose epoch, at an epoch shift of 0, is the given one."""
    return timestamp + (epoch - timestamp) % hba.EPOCH_MODULUS


def test_far_advance_lets_the_sweep_finish_first():
    # Three advances of 21,845 or 21,846 epochs take E round the 16-bit range to the epoch of a host at index
    # 1019. The second and third lie 2^15 or more beyond the sweep base, so the sweep before each finishes
    # first, and the first of them reports the host. Its return then finds the entry empty.
    model = configured(epoch_shift=0)
    host = addresses_at(1019)[0]
    movers = [addresses_at(index)[0] for index in (7, 8, 21)]
    timestamp = 0x044A_BAFF_7A7F
    for _ in range(3):
        model.update(update(host, timestamp=timestamp, byte_delta=500))
    assert model.sweep_base() == 0x7A7F
    made = []
    for mover, epoch in zip(movers, (0xCFD4, 0x2529, 0x7A7F)):
        timestamp = advanced(timestamp, epoch)
        made.append(model.update(update(mover, timestamp=timestamp)))
        assert model.epoch == epoch and model.sweep_next == 0
    assert made[0] == []
    assert [(fields(report)["address"], fields(report)["epoch"], fields(report)["updates"]) for report in made[1]] == [
        (host, 0x7A7F, 3)]
    assert [(fields(report)["address"], fields(report)["epoch"]) for report in made[2]] == [(movers[0], 0xCFD4)]
    assert all(report.origin == "sweep" and fields(report)["kind"] == KIND_EPOCH for report in made[1] + made[2])
    assert model.sweep_base() == 0x2529
    assert model.update(update(host, timestamp=timestamp, byte_delta=700)) == []
    entry = model.host(host)
    assert (entry.epoch, entry.updates, entry.bytes) == (0x7A7F, 1, 700)
    assert [(fields(report)["address"], fields(report)["epoch"]) for report in model.finish_sweep()] == [(movers[1], 0x2529)]
    assert model.sweep_base() == 0x7A7F


def test_quiet_host_is_reported_before_e_comes_round():
    # Eight advances of 8,192 epochs while the sweep never gets past index 0. The fourth and the seventh lie
    # 2^15 beyond the base and let the sweep finish, so the quiet host is reported at the fourth, and in the
    # last epoch, whose low 16 bits are its own, it starts afresh.
    model = configured(epoch_shift=0, progress=lambda n: 0)
    quiet = addresses_at(1019)[0]
    busy = addresses_at(600)[0]
    timestamp = 0x0051_0000_1000
    for _ in range(3):
        model.update(update(quiet, timestamp=timestamp, byte_delta=900))
    bases = []
    for step in range(1, 9):
        timestamp += 8192
        reports = model.update(update(busy, timestamp=timestamp))
        bases.append(model.sweep_base())
        swept = [fields(report)["address"] for report in reports if report.origin == "sweep"]
        assert swept == ([quiet] if step == 4 else [])
    assert bases == [0x1000] * 3 + [0x7000] * 3 + [0xD000] * 2
    assert model.epoch == 0x1000
    model.update(update(quiet, timestamp=timestamp, byte_delta=1200))
    entry = model.host(quiet)
    assert (entry.epoch, entry.updates, entry.bytes) == (0x1000, 1, 1200)


def test_advance_within_half_the_range_of_the_base_restarts_the_sweep():
    model = configured(epoch_shift=0, progress=lambda n: 0)
    old = hosts(3)
    for host in old:
        model.update(update(host, timestamp=0x10))
    for mover, epoch in zip(hosts(5)[3:], (0x3000, 0x800F)):
        assert model.update(update(mover, timestamp=epoch)) == []
        assert model.sweep_next == 0 and model.sweep_base() == 0x10
    reports = model.update(update(hosts(6)[5], timestamp=0x8010))
    # the hosts of the first epoch and the first mover, whose epoch is older than 0x800F
    assert sorted(fields(report)["address"] for report in reports) == sorted(old + (hosts(5)[3],))
    assert all(report.origin == "sweep" for report in reports)
    assert model.sweep_next == 0 and model.sweep_base() == 0x800F


def test_sweep_with_epoch_reports_disabled():
    model = configured(report_enable=ALL_KINDS & ~KIND_EPOCH, progress=lambda n: 1024)
    old = old_epoch_table(model, 3)
    model.update(update(hosts(5)[4], timestamp=1 << 10))
    assert model.update(update(hosts(6)[5], timestamp=(1 << 10) + 1)) == []
    assert all(model.entry(hba.host_index(host)) is None for host in old)


def test_advancing_update_is_applied_first():
    model = configured(progress=lambda n: 1024)
    first, second = addresses_at(0x164)[:2]
    model.update(update(first, timestamp=0, byte_delta=3))
    reports = model.update(update(second, timestamp=1 << 10, byte_delta=4))
    assert [fields(report)["address"] for report in reports] == [first]
    assert fields(reports[0])["kind"] == KIND_EPOCH
    assert model.finish_sweep() == []
    entry = model.entry(0x164)
    assert (entry.address, entry.epoch, entry.bytes) == (second, 1, 4)


# thresholds and owed kinds

def test_traffic_threshold_reported_once():
    model = configured(bytes_threshold=1000)
    host = hosts(1)[0]
    assert model.update(update(host, byte_delta=600)) == []
    reports = model.update(update(host, byte_delta=600))
    assert [fields(report)["kind"] for report in reports] == [KIND_TRAFFIC]
    assert fields(reports[0])["bytes"] == 1200 and fields(reports[0])["updates"] == 2
    assert model.update(update(host, byte_delta=600)) == []


def test_syn_threshold():
    model = configured(syn_threshold=2)
    host = hosts(1)[0]
    assert model.update(update(host, flags=SYN)) == []
    assert model.update(update(host, flags=SYN | ACK)) == []
    reports = model.update(update(host, flags=SYN))
    assert [fields(report)["kind"] for report in reports] == [KIND_TRAFFIC]
    assert fields(reports[0])["syn"] == 2


def test_sketch_threshold():
    model = configured(sketch_threshold=0x1F8000)
    host = hosts(1)[0]
    assert model.update(update(host, dst=destination(1, 1))) == []
    assert model.update(update(host, dst=destination(2, 1))) == []
    reports = model.update(update(host, dst=destination(2, 2)))
    # 0x200000 - 2 * 0x8000 + 0x4000 + 0x2000 = 0x1F6000, below 0x1F9000
    assert [fields(report)["kind"] for report in reports] == [KIND_SKETCH]
    assert fields(reports[0])["hsum"] == 0x1F6000


def test_beacon_threshold_and_combined_kinds():
    model = configured(streak_threshold=2, bytes_threshold=100, epoch_shift=40)
    host = hosts(1)[0]
    target = 0x0808_0808
    assert model.update(update(host, timestamp=0, dst=target, byte_delta=10)) == []
    assert model.update(update(host, timestamp=10, dst=target, byte_delta=10)) == []
    reports = model.update(update(host, timestamp=20, dst=target, byte_delta=90))
    assert [fields(report)["kind"] for report in reports] == [KIND_TRAFFIC | KIND_BEACON]
    assert fields(reports[0])["streak"] == 2
    assert model.stats[hba.STAT_RPT_TRAFFIC] == 1 and model.stats[hba.STAT_RPT_BEACON] == 1


def test_owed_kind_reported_by_next_update():
    model = configured(bytes_threshold=1000)
    first, second = addresses_at(0x164)[:2]
    model.update(update(first, byte_delta=500))
    reports = model.update(update(second, byte_delta=2000))
    assert [fields(report)["kind"] for report in reports] == [KIND_EVICT]
    assert fields(reports[0])["address"] == first
    reports = model.update(update(second, byte_delta=10))
    assert [fields(report)["kind"] for report in reports] == [KIND_TRAFFIC]
    assert fields(reports[0])["bytes"] == 2010
    assert model.update(update(second, byte_delta=10)) == []


def test_owed_kind_carried_by_eviction_report():
    model = configured(bytes_threshold=1000)
    first, second = addresses_at(0x164)[:2]
    model.update(update(first, byte_delta=500))
    model.update(update(second, byte_delta=2000))
    reports = model.update(update(first, byte_delta=1))
    assert [fields(report)["kind"] for report in reports] == [KIND_EVICT | KIND_TRAFFIC]
    assert fields(reports[0])["address"] == second and fields(reports[0])["bytes"] == 2000
    assert model.stats[hba.STAT_RPT_TRAFFIC] == 1


def test_owed_kind_carried_by_epoch_report():
    model = configured(bytes_threshold=1000, progress=lambda n: 1024)
    first, second = addresses_at(0x164)[:2]
    model.update(update(first, byte_delta=500))
    model.update(update(second, byte_delta=2000))
    model.update(update(hosts(1)[0], timestamp=1 << 10))
    reports = model.update(update(hosts(2)[1], timestamp=(1 << 10) + 1))
    matching = [report for report in reports if fields(report)["address"] == second]
    assert [fields(report)["kind"] for report in matching] == [KIND_EPOCH | KIND_TRAFFIC]


def test_displaced_host_kinds_lost_when_displacement_report_disabled():
    model = configured(bytes_threshold=1000)
    first, second = addresses_at(0x164)[:2]
    model.update(update(first, byte_delta=500))
    model.update(update(second, byte_delta=2000))
    assert model.host(second).reported == 0
    model.write(REG_CTRL, SLICE << 8)
    model.write(REG_REPORT_EN, ALL_KINDS & ~KIND_EVICT)
    model.write(REG_CTRL, 1 | SLICE << 8)
    assert model.update(update(first, byte_delta=1)) == []
    assert model.update(update(second, byte_delta=1)) == []
    assert model.stats[hba.STAT_RPT_TRAFFIC] == 0


def test_update_reports_at_once_when_displacement_report_disabled():
    model = configured(bytes_threshold=1000, report_enable=ALL_KINDS & ~KIND_EVICT)
    first, second = addresses_at(0x164)[:2]
    model.update(update(first, byte_delta=500))
    reports = model.update(update(second, byte_delta=2000))
    assert [(fields(report)["kind"], fields(report)["address"]) for report in reports] == [(KIND_TRAFFIC, second)]


def test_kind_enabled_later_is_reported_at_next_update():
    model = configured(bytes_threshold=1000, report_enable=KIND_EVICT | KIND_EPOCH)
    host = hosts(1)[0]
    assert model.update(update(host, byte_delta=2000)) == []
    model.write(REG_REPORT_EN, ALL_KINDS)
    assert model.update(update(host, byte_delta=1)) == []
    model.write(REG_CTRL, SLICE << 8)
    model.write(REG_CTRL, 1 | SLICE << 8)
    reports = model.update(update(host, byte_delta=1))
    assert [fields(report)["kind"] for report in reports] == [KIND_TRAFFIC]


def test_threshold_zero_is_always_crossed():
    model = configured(bytes_threshold=0)
    reports = model.update(update(hosts(1)[0], byte_delta=0))
    assert [fields(report)["kind"] for report in reports] == [KIND_TRAFFIC]


# report format

def test_report_format():
    model = configured(bytes_threshold=100)
    reports = model.update(update(0x0A00_0001, byte_delta=100, packet_delta=1, flags=SYN, dst_port=80,
                                  dst=0xC0A8_0001, timestamp=3 << 10))
    assert len(reports) == 1
    word = reports[0].word
    assert word & 0xFF == 0x44
    assert word >> 8 & 0xFFFF_FFFF == 0x0A00_0001
    assert word >> 40 & 0xFFFF == 3
    assert word >> 56 & (1 << 40) - 1 == 100
    assert word >> 184 & 0xFF_FFFF == 0x1FC000
    assert word >> 208 & 0xFF == 63
    assert word >> 216 & 0xFFFF_FFFF == 0xC0A8_0001
    assert word == report_word(KIND_TRAFFIC, 0x0A00_0001, 3, bytes_=100, packets=1, updates=1, syn=1,
                               lowport=1, hsum=0x1FC000, zeros=63, cand=0xC0A8_0001)
    assert f"{word:064x}" == ("00" "c0a80001" "3f" "1fc000" "0001" "0000" "0001" "0001" "000001" "0000000064"
                              "0003" "0a000001" "44")


def test_kind_bits():
    assert (KIND_EVICT, KIND_EPOCH, KIND_TRAFFIC, KIND_SKETCH, KIND_BEACON) == (1, 2, 4, 8, 16)
    assert hba.REPORT_FIELDS["streak"] == (248, 8)
    assert hba.REPORT_FIELDS["zeros"] == (208, 8)


# statistics

def test_statistics_counts():
    model = configured(bytes_threshold=1000)
    first, second = addresses_at(0x164)[:2]
    model.update(update(first, byte_delta=2000))
    model.update(update(second))
    model.update(update(addresses_at(0x164, slice_number=3)[0]))
    model.update(update(first, byte_delta=1))
    assert model.stats[:8] == [4, 1, 2, 2, 0, 1, 0, 0]


def test_statistics_low_then_high():
    model = configured()
    model.stats[hba.STAT_RPT_EPOCH] = 0x1234_89AB_CDEF
    model.stats[hba.STAT_ACCEPTED] = 0x0000_0000_0005
    low = hba.REG_STAT_BASE + 8 * hba.STAT_RPT_EPOCH
    assert model.read(low) == (0x89AB_CDEF, False)
    assert model.read(hba.REG_STAT_BASE + 4) == (0x1234, False)
    assert model.read(low + 4) == (0x1234, False)
    assert model.read(hba.REG_STAT_BASE) == (5, False)
    assert model.read(low + 4) == (0, False)
    assert model.read(hba.REG_STAT_BASE + 8 * hba.STAT_SKIPPED_READS) == (None, False)


def test_core_reset_clears_state_and_keeps_registers():
    model = configured()
    model.update(update(hosts(1)[0], timestamp=5 << 10))
    model.core_reset()
    assert model.stats[:8] == [0] * 8
    assert model.epoch is None
    assert model.entry(hba.host_index(hosts(1)[0])) is None
    assert model.read(REG_CTRL) == (1 | SLICE << 8, False)
    assert model.update(update(hosts(1)[0], timestamp=9 << 10)) == []
    assert model.epoch == 9


def test_apb_reset_keeps_state_and_clears_registers():
    model = configured()
    model.update(update(hosts(1)[0]))
    model.apb_reset()
    assert model.read(REG_CTRL) == (0, False)
    assert model.read(REG_REPORT_EN) == (0, False)
    assert model.stats[hba.STAT_ACCEPTED] == 1
    assert model.host(hosts(1)[0]) is not None
    # updates already accepted finish with the settings the datapath copied
    assert model.settings.slice == SLICE


# registers and settings

def test_register_reset_values_masks_and_errors():
    model = hba.Slice()
    assert model.read(REG_ID) == (0x4842_4101, False)
    for offset in hba.WRITABLE:
        assert model.read(offset) == (0, False)
        assert model.write(offset, 0xFFFF_FFFF) is False
        assert model.read(offset) == (hba.WRITABLE[offset], False)
    assert hba.WRITABLE[REG_CTRL] == 0x701 and hba.WRITABLE[REG_EPOCH_CFG] == 0x3F3F
    assert model.write(REG_ID, 0) is False and model.read(REG_ID)[0] == 0x4842_4101
    assert model.write(REG_EPOCH, 5) is False and model.read(REG_EPOCH)[0] == 0
    for offset in (0x030, 0x0FC, 0x160, 0x002, 0xFFC):
        assert model.read(offset) == (0, True)
        assert model.write(offset, 1) is True
    assert model.read(0x100 + 8 * 11 + 4) == (0, False)


def test_settings_change_only_after_disable_and_enable():
    model = configured()
    host = hosts(1)[0]
    model.write(REG_CTRL, 1 | 3 << 8)
    model.update(update(host))
    assert model.stats[hba.STAT_MISROUTED] == 0
    model.write(REG_CTRL, 3 << 8)
    model.write(REG_CTRL, 1 | 3 << 8)
    model.update(update(host))
    assert model.stats[hba.STAT_MISROUTED] == 1


def test_misrouted_update_changes_nothing_else():
    model = configured()
    stranger = addresses_at(0x20, slice_number=5)[0]
    assert model.update(update(stranger, timestamp=9 << 10)) == []
    assert model.epoch is None
    assert model.entry(0x20) is None
    assert model.stats[:2] == [1, 1]


def test_status_bits():
    model = configured(progress=lambda n: 0)
    assert model.read(REG_STATUS)[0] == 0b01100
    model.update(update(hosts(1)[0], timestamp=0))
    model.update(update(hosts(2)[1], timestamp=1 << 10))
    assert model.read(REG_STATUS)[0] == 0b11010


# trace replay

def trace_from_model(stimulus, progress=lambda n: 1024):
    """Bench-style trace lines for a stimulus, with the reports that the model makes."""
    model = hba.Slice(progress)
    lines = [(0, "TRACE RESET core 0"), (0, "TRACE RESET apb 0"), (0, "TRACE RESET apb 1"), (1, "TRACE RESET core 1")]
    cycle = 300
    advance = 0
    taken = 0

    # a sweep visit of index i comes no sooner than i + 2 cycles after the advancing update
    def reports_from(start):
        nonlocal taken
        for report in model.reports[start:]:
            earliest = advance + report.index + 2 if report.origin == "sweep" else 0
            taken = max(taken + 1, cycle + 8, earliest)
            lines.append((taken, f"TRACE RPT {taken} {report.word:064x}"))

    for step in stimulus:
        start = len(model.reports)
        if step[0] == "cfg":
            cycle += 60
            model.write(step[1], step[2])
            lines.append((cycle, f"TRACE CFG 0x{step[1]:03x} 0x{step[2]:08x}"))
            reports_from(start)
            continue
        cycle += 1
        sweeps = model.sweep_count
        model.update(step[1])
        lines.append((cycle, f"TRACE UPD {cycle} {step[1]:064x}"))
        reports_from(start)
        if model.sweep_count != sweeps:
            advance = cycle
    start = len(model.reports)
    model.finish_sweep()
    reports_from(start)
    return [line for _, line in sorted(lines, key=lambda item: item[0])] + ["BENCH PASS"]


def configuration_steps(report_enable=ALL_KINDS, bytes_threshold=1000):
    return [
        ("cfg", REG_EPOCH_CFG, 10),
        ("cfg", REG_REPORT_EN, report_enable),
        ("cfg", REG_BYTES_THR_LO, bytes_threshold),
        ("cfg", REG_SYN_THR, 0xFFFF),
        ("cfg", REG_BEACON_CFG, 255 | 2 << 8),
        ("cfg", REG_CTRL, 1 | SLICE << 8),
    ]


def sweep_stimulus():
    first, second = addresses_at(0x164)[:2]
    many = hosts(12)
    steps = configuration_steps()
    steps += [("upd", update(host, timestamp=number, byte_delta=300)) for number, host in enumerate(many[:8])]
    steps += [("upd", update(first, byte_delta=500)), ("upd", update(second, byte_delta=2000))]
    steps += [("upd", update(many[8], timestamp=1 << 10))]
    steps += [("upd", update(host, timestamp=(1 << 10) + 1, byte_delta=1500)) for host in many[:8:2]]
    steps += [("upd", update(second, timestamp=(1 << 10) + 2)), ("upd", update(many[9], timestamp=(1 << 10) + 3))]
    return steps


def run_checker(tmp_path, lines, name="case.log"):
    log = tmp_path / name
    log.write_text("\n".join(lines) + "\n")
    return subprocess.run([sys.executable, str(CHECKER), "--log", str(log)], capture_output=True, text=True)


@pytest.mark.parametrize("progress", [lambda n: 1024, lambda n: 0, lambda n: 400 * n])
def test_checker_accepts_every_sweep_position(tmp_path, progress):
    lines = trace_from_model(sweep_stimulus(), progress)
    assert sum(line.startswith("TRACE RPT") for line in lines) >= 10
    result = run_checker(tmp_path, lines)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "MODEL PASS" in result.stdout


def altered(lines, number, field_name):
    lsb, width = hba.REPORT_FIELDS[field_name]
    reports = [position for position, line in enumerate(lines) if line.startswith("TRACE RPT")]
    position = reports[number]
    _, _, cycle, data = lines[position].split()
    word = int(data, 16) ^ (1 << lsb)
    changed = list(lines)
    changed[position] = f"TRACE RPT {cycle} {word:064x}"
    return changed


@pytest.mark.parametrize("number, field_name", [(0, "bytes"), (1, "kind"), (-1, "streak"), (3, "hsum")])
def test_checker_reports_one_altered_field(tmp_path, number, field_name):
    lines = altered(trace_from_model(sweep_stimulus()), number, field_name)
    result = run_checker(tmp_path, lines)
    assert result.returncode == 1
    assert "MODEL FAIL" in result.stdout
    assert "first difference" in result.stdout
    assert f"{field_name} expected" in result.stdout


def test_checker_reports_lost_and_extra_reports(tmp_path):
    lines = trace_from_model(sweep_stimulus())
    reports = [position for position, line in enumerate(lines) if line.startswith("TRACE RPT")]
    lost = lines[:reports[2]] + lines[reports[2] + 1:]
    result = run_checker(tmp_path, lost, "lost.log")
    assert result.returncode == 1 and "MODEL FAIL" in result.stdout
    extra = lines[:reports[-1]] + [lines[reports[-1]], lines[reports[-1]]] + lines[reports[-1] + 1:]
    result = run_checker(tmp_path, extra, "extra.log")
    assert result.returncode == 1 and "does not make" in result.stdout


def test_checker_rejects_sweep_report_out_of_order(tmp_path):
    lines = trace_from_model(sweep_stimulus())
    reports = [position for position, line in enumerate(lines) if line.startswith("TRACE RPT")]
    sweep = [position for position in reports if int(lines[position].split()[3], 16) >> 1 & 1]
    assert len(sweep) >= 2
    swapped = list(lines)
    first, second = sweep[0], sweep[1]
    head = lambda line: " ".join(line.split()[:3])
    swapped[first] = f"{head(lines[first])} {lines[second].split()[3]}"
    swapped[second] = f"{head(lines[second])} {lines[first].split()[3]}"
    result = run_checker(tmp_path, swapped)
    assert result.returncode == 1 and "MODEL FAIL" in result.stdout


def test_checker_rejects_sweep_report_too_early(tmp_path):
    lines = trace_from_model(sweep_stimulus())
    advance = next(position for position, line in enumerate(lines)
                   if line.startswith("TRACE UPD") and hba.unpack_update(int(line.split()[3], 16))["timestamp"] == 1 << 10)
    advance_cycle = int(lines[advance].split()[2])
    reports = [position for position, line in enumerate(lines) if line.startswith("TRACE RPT")]
    late = [position for position in reports if position > advance]
    sweep = [position for position in late if int(lines[position].split()[3], 16) >> 1 & 1]
    index = hba.host_index(hba.unpack_report(int(lines[sweep[0]].split()[3], 16))["address"])
    early = list(lines)
    early[sweep[0]] = f"TRACE RPT {advance_cycle + index} {lines[sweep[0]].split()[3]}"
    result = run_checker(tmp_path, early)
    assert result.returncode == 1 and "sweep bound" in result.stdout


def test_checker_fails_without_trace(tmp_path):
    result = run_checker(tmp_path, ["BENCH PASS"])
    assert result.returncode == 1 and "nothing to compare" in result.stdout


def test_checker_core_reset_withdraws_reports(tmp_path):
    lines = trace_from_model(sweep_stimulus())
    reports = [position for position, line in enumerate(lines) if line.startswith("TRACE RPT")]
    cut = lines[:reports[3]] + ["TRACE RESET core 0", "TRACE RESET core 1"]
    cut += [line for line in lines if line.startswith("TRACE CFG")][-1:]
    fresh = update(hosts(1)[0], timestamp=5 << 10, byte_delta=2000)
    cut += [f"TRACE UPD 90000 {fresh:064x}"]
    model = hba.Slice()
    for line in lines:
        if line.startswith("TRACE CFG"):
            model.write(int(line.split()[2], 16), int(line.split()[3], 16))
    made = model.update(fresh)
    cut += [f"TRACE RPT 90010 {report.word:064x}" for report in made] + ["BENCH PASS"]
    assert len(made) == 1
    result = run_checker(tmp_path, cut)
    assert result.returncode == 0, result.stdout
    assert "withdrawn" in result.stdout


def random_stimulus(seed, count=400):
    generator = random.Random(seed)
    crowded = [address for index in (0x010, 0x164, 0x2A0) for address in addresses_at(index)]
    population = crowded + list(hosts(30))
    enable = ALL_KINDS if seed % 3 else ALL_KINDS & ~KIND_EPOCH
    steps = configuration_steps(report_enable=enable, bytes_threshold=(3000, 1500, 3000, 1000)[seed % 4])
    steps[3] = ("cfg", REG_SYN_THR, 3)
    if seed % 4 == 2:
        steps.insert(0, ("cfg", REG_SKETCH_THR, 0x1FC001))
    timestamp = 0
    for _ in range(count):
        timestamp += generator.choice([0, 1, 3, 40, 200])
        flags = generator.choice([ACK, SYN, SYN | ACK, RST])
        steps.append(("upd", update(generator.choice(population), timestamp=timestamp, flags=flags,
                                    byte_delta=generator.randrange(2000), dst=generator.randrange(1 << 32))))
    return steps


@pytest.mark.parametrize("seed", range(6))
def test_checker_accepts_random_sweep_schedules(tmp_path, seed):
    generator = random.Random(100 + seed)
    steps = [generator.choice([0, 0, 1, 50, 1024]) for _ in range(1000)]
    progress = lambda n: sum(steps[:n])
    stimulus = random_stimulus(seed)
    lines = trace_from_model(stimulus, progress)
    sweeps = sum(1 for line in lines if line.startswith("TRACE RPT") and int(line.split()[3], 16) >> 1 & 1)
    assert sweeps > 0 or seed % 3 == 0
    result = run_checker(tmp_path, lines)
    assert result.returncode == 0, result.stdout
    flipped = altered(lines, generator.randrange(sum(line.startswith("TRACE RPT") for line in lines)),
                      generator.choice(list(hba.REPORT_FIELDS)))
    result = run_checker(tmp_path, flipped, "flipped.log")
    assert result.returncode == 1, result.stdout


def test_checker_applies_enable_write_before_updates_printed_ahead_of_it(tmp_path):
    first, second = hosts(2)
    stimulus = configuration_steps(bytes_threshold=1000) + [
        ("upd", update(first, byte_delta=2000)),
        ("cfg", REG_REPORT_EN, ALL_KINDS & ~KIND_TRAFFIC),
        ("cfg", REG_CTRL, SLICE << 8),
        ("cfg", REG_CTRL, 1 | SLICE << 8),
        ("upd", update(second, byte_delta=2000)),
        ("upd", update(first, byte_delta=1)),
    ]
    lines = trace_from_model(stimulus)
    assert sum(line.startswith("TRACE RPT") for line in lines) == 1
    enable = max(position for position, line in enumerate(lines) if line.startswith("TRACE CFG 0x004"))
    moved = lines[:enable] + lines[enable + 1:enable + 2] + [lines[enable]] + lines[enable + 2:]
    assert moved[enable].startswith("TRACE UPD")
    result = run_checker(tmp_path, moved)
    assert result.returncode == 0, result.stdout


def test_checker_keeps_settings_for_updates_in_flight_at_apb_reset(tmp_path):
    first, second = hosts(2)
    lines = trace_from_model(configuration_steps(bytes_threshold=1000) + [("upd", update(first, byte_delta=2000))])
    model = hba.Slice()
    for line in lines:
        if line.startswith("TRACE CFG"):
            model.write(int(line.split()[2], 16), int(line.split()[3], 16))
    model.update(update(first, byte_delta=2000))
    model.apb_reset()
    late = update(second, byte_delta=2000)
    made = model.update(late)
    assert [fields(report)["kind"] for report in made] == [KIND_TRAFFIC]
    lines = lines[:-1] + ["TRACE RESET apb 0", f"TRACE UPD 5000 {late:064x}", "TRACE RESET apb 1",
                          f"TRACE RPT 5010 {made[0].word:064x}", "BENCH PASS"]
    result = run_checker(tmp_path, lines)
    assert result.returncode == 0, result.stdout


# throughput: the read point and the windows, cycle by cycle

# SHA-256 of the 20,000 update words, 32 bytes each, most significant first, as the bench offers them in its
# sustained workload; taken from the TRACE UPD lines of "+test=workload +trace" on the bench binary that
# sign-off's bench check builds.
WORKLOAD_SHA256 = "12dfe3d10cd355fbf12a55d94109eb5a7f2e87cdac2aed0506d59866c328d516"

# Updates at C2 in the bench's hold cycles on the workload at window depth 5: the gaps in its accepted updates
# fall four updates later (after updates 1586, 2077, ...), the three-entry buffer and C1 being ahead of C2.
WORKLOAD_HOLDS_DEPTH_5 = [1582, 2073, 2924, 2928, 4389, 4992, 4992, 4992, 7131, 7131, 7131, 7387, 16592, 17298]


@functools.lru_cache(maxsize=None)
def workload_indices():
    return tuple(hba.host_index(hba.unpack_update(word)["src_addr"]) for word in hba.sustained_workload())


def test_sustained_workload_is_the_benchs():
    words = hba.sustained_workload()
    assert len(words) == 20000
    assert hashlib.sha256(b"".join(word.to_bytes(32, "big") for word in words)).hexdigest() == WORKLOAD_SHA256
    assert {hba.host_slice(hba.unpack_update(word)["src_addr"]) for word in words} == {3}


def test_source_address_inverts_the_hash():
    generator = random.Random(5)
    for _ in range(50):
        digest = generator.getrandbits(32)
        assert hba.source_hash(hba.source_address(digest)) == digest


@pytest.mark.parametrize("depth, holds, skipped", [(3, 206, 192), (4, 53, 193), (5, 14, 193), (6, 2, 193)])
def test_window_holds_on_the_workload_as_the_bench_counts_them(depth, holds, skipped):
    # runs/sizing.rst: 53, 14 and 2 window holds at depths 4, 5 and 6, and 193 skipped reads (STAT 11) at 5
    run = hba.window_holds(workload_indices(), depth)
    assert (len(run.holds), run.skipped) == (holds, skipped)
    assert run.cycles == 20000 + holds + 3


def test_window_hold_cycles_on_the_workload_at_depth_5():
    assert hba.window_holds(workload_indices(), 5).holds == WORKLOAD_HOLDS_DEPTH_5


def test_one_host_and_two_hosts_in_turn_never_hold():
    a, b = 0, 4
    run = hba.window_holds([a] * 10, 3)
    assert (run.holds, run.skipped) == ([], 9)
    run = hba.window_holds([a, b] * 10, 3)
    assert (run.holds, run.skipped) == ([], 18)


def test_distinct_hosts_of_one_bank_run_at_half_rate():
    # every update reads bank 0 and writes it three cycles later; after the window fills, three hold cycles let
    # three entries drain for every three updates
    run = hba.window_holds([4 * n for n in range(40)], 5)
    assert len(run.holds) == 33
    assert run.holds[:6] == [8, 8, 8, 11, 11, 11]


def test_window_skip_takes_an_entry_that_cannot_drain():
    p, a, q, r, s = 0, 4, 8, 12, 16
    # bank 0 is read in every cycle, so the first write of a waits behind p's and the second a skips its read;
    # bank 0 then drains p in the skip's cycle
    assert hba.window_holds([p, a, q, r, s, a], 5).skipped == 0
    assert hba.window_holds([p, a, q, r, s, a], 5, window_skip=True).skipped == 1
    # a's write enters at the end of the cycle before the second a reaches C2
    assert hba.window_holds([a, 1, 2, 3, a], 5, window_skip=True).skipped == 1
    # a's entry is the only one of bank 0 in the cycle before, so it may drain then, and the macro is read
    assert hba.window_holds([a, 1, 2, 3, 5, a], 5, window_skip=True).skipped == 0


@pytest.mark.parametrize("depth, holds, skipped", [(4, 42, 320), (5, 8, 324), (6, 1, 325)])
def test_window_skip_on_the_workload(depth, holds, skipped):
    run = hba.window_holds(workload_indices(), depth, window_skip=True)
    assert (len(run.holds), run.skipped) == (holds, skipped)
    if depth == 5:
        assert run.holds == [2924, 2928, 4996, 7131, 7131, 7131, 7387, 16592]


def test_fewest_holds_small_cases():
    assert hba.fewest_holds([0] * 10, 3) == 0
    assert hba.fewest_holds([0, 4] * 10, 3) == 0
    # distinct hosts of one bank: 2 bank cycles an update, less what the window keeps at the end
    assert hba.fewest_holds([4 * n for n in range(40)], 5) == 32
    for seed in range(3):
        generator = random.Random(seed)
        stream = [generator.choice((0, 4, 8, 12, 16, 1, 2)) for _ in range(60)]
        assert hba.fewest_holds(stream, 3) <= len(hba.window_holds(stream, 3).holds)


@pytest.mark.parametrize("depth, fewest", [(4, 42), (5, 11), (6, 2)])
def test_fewest_holds_on_the_workload(depth, fewest):
    # No schedule of holds and drains, even one that knows the whole trace, reaches the goal with the design's
    # rules for reads and window entries: at depth 5 it needs 11 hold cycles where the design takes 14.
    assert hba.fewest_holds(workload_indices(), depth) == fewest
