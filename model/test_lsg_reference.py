import os
import re
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))

import lsg_reference  # noqa: E402
from lsg_reference import (  # noqa: E402
    ACK_INV_ACK, DIR_EVICT, DIR_INV_ACK, DIR_READ_EXCLUSIVE, DIR_READ_SHARED, ERROR_DESCRIPTOR_PARITY,
    ERROR_DONE_NOT_ARMED, ERROR_MESSAGE_TYPE, ERROR_START_BUSY, FLIT_EVICT, FLIT_GRANT_EXCLUSIVE,
    FLIT_GRANT_SHARED, FLIT_RECALL, FLIT_RECALL_DONE, FLIT_REQ_EXCLUSIVE, FLIT_REQ_SHARED, GUARD_ENTRIES, OP_INV_ACK,
    OP_LOAD, OP_STORE, PASS, PORTS, QUEUED, REDIRECT, REDIRECT_DEPTH, REPLAY_DEPTH, RSP_GRANT_EXCLUSIVE,
    RSP_GRANT_SHARED, RSP_INVALIDATE, RSP_RETRY, STALL, UPDATE_ARM, UPDATE_COVER, UPDATE_DEPTH, UPDATE_RELEASE,
    UPDATE_RELEASE_ARM, Block, Directory, GuardTile, Range, Update, decide, dma_done_message, dma_start_message,
    granule, lookup_cycles, set_index,
)

REGION = 0x0000_1000
REGION_END = 0x0000_1FC0
OUTSIDE = 0x4000_0000


def tile_with_window():
    tile = GuardTile()
    tile.set_window(0x0000_0000, 0x000F_FFC0)
    return tile


def arm(channel, inbound, base=REGION, limit=REGION_END):
    return Update(UPDATE_ARM, channel=channel, inbound=inbound, base=granule(base), limit=granule(limit))


def release(channel):
    return Update(UPDATE_RELEASE, release_channel=channel)


def ready_directory():
    directory = Directory()
    directory.clear_step(256)
    return directory


def tile_entry(channel, inbound):
    tile = GuardTile()
    tile.apply_update(arm(channel, inbound))
    return tile.entries[0]


def drain(tile, port):
    left = []
    while tile.replay[port] or tile.output[port]:
        left += tile.replay_pass(port)
        while tile.local_accept(port) is not None:
            pass
    return left


# SIZES OF THE DESIGN
PACKAGE = os.path.join(os.path.dirname(__file__), "..", "rtl", "common", "lsg_pkg.sv")


@pytest.mark.parametrize("name", ["GUARD_ENTRIES", "PORTS", "TILES", "SETS", "WAYS", "TRACKERS"])
def test_sizes_match_the_package(name):
    with open(PACKAGE) as package:
        found = re.search(rf"localparam int {name} = (\d+);", package.read())
    assert found, f"{name} not in the package"
    assert getattr(lsg_reference, name) == int(found.group(1))


# GUARD DECISION
def test_decision_order():
    entries = [None, tile_entry(1, False)]
    assert decide(entries, 0, granule(0xFFFC0), REGION, OP_LOAD) == PASS
    assert decide(entries, 0, granule(0xFFFC0), REGION, OP_STORE) == STALL
    assert decide(entries, 0, granule(0xFFFC0), OUTSIDE, OP_LOAD) == REDIRECT
    assert decide([tile_entry(1, True)], 0, granule(0xFFFC0), REGION_END + 0x3F, OP_LOAD) == STALL
    assert decide([tile_entry(1, True)], 0, granule(0xFFFC0), REGION_END + 0x40, OP_LOAD) == PASS
    assert decide([tile_entry(1, True)], 0, granule(0xFFFC0), REGION, OP_INV_ACK) == REDIRECT


def test_empty_window_redirects_every_access():
    tile = GuardTile()
    assert tile.run(0, REGION, OP_LOAD) == REDIRECT


# R1: AN ACCESS IN FLIGHT AND A NEW ARM
@pytest.mark.parametrize("arm_point", ["submitted", "decided", "written", "accepted"])
def test_r1_no_access_reaches_the_region_after_armed(arm_point):
    tile = tile_with_window()
    store = tile.submit(0, REGION + 0x40, OP_STORE)
    steps = ["submitted", "decided", "written", "accepted"]
    armed = False
    accepted_after_armed = []

    for step in steps:
        if step == "decided":
            tile.decide(store)
        elif step == "written":
            tile.write(store)
        elif step == "accepted":
            access = tile.local_accept(0)
            if access is not None and armed:
                accepted_after_armed.append(access)
        if step == arm_point:
            tile.apply_update(arm(3, True))
        armed = armed or 3 in tile.take_acknowledgements()

    assert armed
    assert accepted_after_armed == []


def test_r1_store_decided_before_the_arm_is_parked():
    tile = tile_with_window()
    store = tile.submit(0, REGION, OP_STORE)
    assert tile.decide(store) == PASS
    tile.apply_update(arm(3, True))
    assert tile.take_acknowledgements() == [3]
    assert tile.write(store) == STALL
    assert tile.replay_pass(0) == []
    assert len(tile.replay[0]) == 1


def test_r1_acknowledge_waits_for_the_output_buffer():
    tile = tile_with_window()
    assert tile.run(0, REGION, OP_STORE) == PASS
    tile.apply_update(arm(3, True))
    assert tile.take_acknowledgements() == []
    assert tile.local_accept(0).address == REGION
    assert tile.take_acknowledgements() == [3]


# R2: REPLAY WITHOUT A LOST WAKE-UP
def test_r2_one_release_replays_the_whole_queue_in_order():
    tile = tile_with_window()
    tile.apply_update(arm(3, True))
    tile.take_acknowledgements()
    addresses = [REGION, REGION + 0x40, 0x8000, REGION + 0x80]
    for address in addresses:
        assert tile.run(0, address, OP_LOAD) == STALL
    assert len(tile.replay[0]) == REPLAY_DEPTH

    tile.apply_update(release(3))
    assert [access.address for access in drain(tile, 0)] == addresses


def test_r2_release_during_flight_of_a_stalled_access():
    tile = tile_with_window()
    tile.apply_update(arm(3, True))
    load = tile.submit(0, REGION, OP_LOAD)
    assert tile.decide(load) == STALL
    tile.apply_update(release(3))
    assert tile.write(load) == STALL
    assert [access.address for access in tile.replay_pass(0)] == [REGION]


def test_r2_head_stalls_again_and_keeps_its_place():
    tile = tile_with_window()
    tile.apply_update(arm(3, True))
    tile.apply_update(arm(4, True, 0x8000, 0x8FC0))
    tile.take_acknowledgements()
    assert tile.run(0, 0x8000, OP_LOAD) == STALL
    assert tile.run(0, REGION, OP_LOAD) == STALL
    tile.apply_update(release(3))
    assert tile.replay_pass(0) == []
    assert [access.address for access in tile.replay[0]] == [0x8000, REGION]
    assert tile.replay_pass(0) == []
    tile.apply_update(release(4))
    assert [access.address for access in tile.replay_pass(0)] == [0x8000, REGION]


# R3: FLOW CONTROL LOSES AND REORDERS NOTHING
def test_r3_full_output_buffer_holds_the_port():
    tile = tile_with_window()
    accesses = [tile.submit(0, 0x100 * i, OP_LOAD) for i in range(5)]
    assert not tile.ready(0)
    for access in accesses:
        tile.decide(access)
    assert tile.write(accesses[0]) == PASS
    assert tile.write(accesses[1]) == PASS
    assert tile.write(accesses[2]) is None
    order = [tile.local_accept(0).address]
    for access in accesses[2:]:
        assert tile.write(access) == PASS
        order.append(tile.local_accept(0).address)
    while tile.output[0]:
        order.append(tile.local_accept(0).address)
    assert order == [0x100 * i for i in range(5)]


# R4: A START NEVER TAKES AN ENTRY FREED FOR A QUEUED CHANNEL
@pytest.mark.parametrize("steps_between", [0, 1, 2, 3])
def test_r4_done_then_start_on_a_full_tile(steps_between):
    block = Block()
    tile = 2
    armed = []
    for channel in range(GUARD_ENTRIES + 4):
        assert block.dma_message(dma_start_message(tile * 64 + channel, True, channel * 64, channel * 64 + 63))
        armed += block.step()
    armed += block.settle()
    assert sorted(armed) == [tile * 64 + c for c in range(GUARD_ENTRIES)]

    block.dma_message(dma_done_message(tile * 64 + 0))
    for _ in range(steps_between):
        armed += block.step()
    block.dma_message(dma_start_message(tile * 64 + 40, False, 4000, 4063))
    assert block.regions.state[tile * 64 + 40] == QUEUED
    for _ in range(64):
        armed += block.step()
        assert block.tiles[tile].armed_count() <= GUARD_ENTRIES
    assert len(armed) == len(set(armed)) == GUARD_ENTRIES + 1


def test_r4_reservation_only_for_queued_channels_without_one():
    block = Block(entries=2)
    for channel in range(2):
        block.dma_message(dma_start_message(channel, True, channel * 64, channel * 64 + 63))
    assert sorted(block.settle()) == [0, 1]
    block.dma_message(dma_start_message(2, True, 128, 191))
    block.dma_message(dma_done_message(0))
    block.dma_message(dma_done_message(1))
    assert block.regions.reserved[0] == 1
    assert block.regions.free[0] == 1
    assert block.settle() == [2]
    assert block.regions.reserved[0] == 0 and block.regions.free[0] == 1


# R5: DONE WITH A QUEUED SUCCESSOR SENDS ONE UPDATE
def test_r5_release_arm_from_the_read_ahead():
    block = Block(entries=1)
    block.dma_message(dma_start_message(5, True, 0, 63))
    block.dma_message(dma_start_message(6, False, 64, 127))
    armed = block.settle()
    assert armed == [5]
    block.dma_message(dma_done_message(5))
    assert [u.op for u in block.regions.updates[0]] == [UPDATE_RELEASE_ARM]
    assert block.settle() == [6]


def test_r5_ready_drops_only_for_the_full_tile():
    block = Block()
    for channel in range(UPDATE_DEPTH):
        assert block.dma_message(dma_start_message(channel, True, 0, 63))
    assert not block.regions.ready(dma_start_message(UPDATE_DEPTH, True, 0, 63))
    assert block.regions.ready(dma_start_message(64, True, 0, 63))


def test_region_table_errors():
    block = Block()
    block.dma_message(dma_done_message(7))
    assert block.regions.error_status == ERROR_DONE_NOT_ARMED
    assert block.regions.error_channel == 7
    block.dma_message(dma_start_message(9, True, 0, 63))
    block.dma_message(dma_start_message(9, True, 0, 63))
    assert block.regions.error_status & ERROR_START_BUSY
    block.dma_message(3 << 62)
    assert block.regions.error_status & ERROR_MESSAGE_TYPE
    assert block.regions.error_channel == 7


def test_descriptor_parity_error_drops_the_queued_channel():
    block = Block(entries=1)
    block.dma_message(dma_start_message(1, True, 0, 63))
    block.dma_message(dma_start_message(2, True, 64, 127))
    block.regions.descriptor[2].parity_error = True
    assert block.settle() == [1]
    assert block.regions.error_status & ERROR_DESCRIPTOR_PARITY
    block.dma_message(dma_done_message(1))
    block.settle()
    assert block.regions.idle()


# R6: VICTIMS AND THE RECALL TRACKER
SAME_SET = [0x0000_0940, 0x0000_4940, 0x0000_8940, 0x0000_C940, 0x0001_0940]


def test_r6_fifth_miss_to_a_busy_set_is_retried():
    directory = ready_directory()
    lines = [granule(address) for address in SAME_SET]
    assert len({set_index(line) for line in lines}) == 1
    for tile, line in enumerate(lines[:4]):
        directory.request(tile, DIR_READ_SHARED, line)
    assert [flit[0] for flit in directory.noc_tx] == [FLIT_REQ_SHARED] * 4
    directory.request(4, DIR_READ_SHARED, lines[4])
    assert directory.responses[4].pop() == (RSP_RETRY, lines[4], 0)
    assert len({t.way for t in directory.trackers if t is not None}) == 4


def test_r6_victim_is_never_an_open_way():
    directory = ready_directory()
    lines = [granule(address) for address in SAME_SET]
    for tile, line in enumerate(lines[:4]):
        directory.request(tile, DIR_READ_SHARED, line)
        directory.noc_receive(FLIT_GRANT_SHARED, 0)
    directory.noc_tx.clear()
    directory.request(0, DIR_READ_EXCLUSIVE, lines[1])
    directory.request(5, DIR_READ_SHARED, lines[4])
    evicted = [flit for flit in directory.noc_tx if flit[0] == FLIT_EVICT]
    assert len(evicted) == 1 and evicted[0][2] != lines[1]


def test_r6_recall_is_taken_with_every_request_tracker_open():
    directory = ready_directory()
    for tile in range(7):
        directory.request(tile % 8, DIR_READ_SHARED, granule(0x0010_0000 + tile * 0x40))
    assert all(t is not None for t in directory.trackers)
    directory.request(7, DIR_READ_SHARED, granule(0x0020_0000))
    assert directory.responses[7].pop()[0] == RSP_RETRY
    directory.noc_receive(FLIT_RECALL, 0, granule(0x0030_0000), 0)
    assert directory.noc_tx[-1][0] == FLIT_RECALL_DONE


def test_recall_invalidates_local_sharers_and_answers():
    directory = ready_directory()
    line = granule(0x0000_0940)
    directory.request(1, DIR_READ_SHARED, line)
    directory.noc_receive(FLIT_GRANT_SHARED, 0)
    directory.request(2, DIR_READ_SHARED, line)
    directory.noc_receive(FLIT_RECALL, 0, line, 1 << 5)
    assert directory.responses[1][-1][0] == RSP_INVALIDATE
    assert directory.responses[5][-1][0] == RSP_INVALIDATE
    for tile in (1, 2, 5):
        directory.request(tile, DIR_INV_ACK, line)
    assert directory.noc_tx[-1] == (FLIT_RECALL_DONE, 0, line, 0)
    assert directory.idle()


def test_recall_waits_for_a_transaction_collecting_acknowledges():
    directory = ready_directory()
    line = granule(0x0000_0940)
    directory.request(1, DIR_READ_EXCLUSIVE, line)
    directory.noc_receive(FLIT_GRANT_EXCLUSIVE, 0)
    directory.request(2, DIR_READ_SHARED, line)
    directory.noc_receive(FLIT_RECALL, 0, line, 0)
    assert directory.recall.phase == "wait"
    directory.request(1, DIR_INV_ACK, line)
    assert list(directory.responses[2]) == [(RSP_GRANT_SHARED, line, 0), (RSP_INVALIDATE, line, 0)]
    assert directory.recall.phase == "acks"
    directory.request(2, DIR_INV_ACK, line)
    assert directory.noc_tx[-1][0] == FLIT_RECALL_DONE


def test_directory_hit_miss_and_upgrade():
    directory = ready_directory()
    line = granule(OUTSIDE)
    directory.request(0, DIR_READ_SHARED, line)
    assert directory.noc_tx.popleft() == (FLIT_REQ_SHARED, 0, line, 0)
    directory.noc_receive(FLIT_GRANT_SHARED, 0)
    assert directory.responses[0].popleft() == (RSP_GRANT_SHARED, line, 0)
    directory.request(1, DIR_READ_SHARED, line)
    assert directory.responses[1].popleft() == (RSP_GRANT_SHARED, line, 0)
    assert not directory.noc_tx

    directory.request(1, DIR_READ_EXCLUSIVE, line)
    assert directory.responses[0].popleft() == (RSP_INVALIDATE, line, 0)
    directory.request(0, DIR_INV_ACK, line)
    assert directory.noc_tx.popleft() == (FLIT_REQ_EXCLUSIVE, 0, line, 0)
    directory.noc_receive(FLIT_GRANT_EXCLUSIVE, 0)
    assert directory.responses[1].popleft() == (RSP_GRANT_EXCLUSIVE, line, 0)

    directory.request(0, DIR_READ_SHARED, line)
    assert directory.responses[1].popleft() == (RSP_INVALIDATE, line, 0)
    directory.request(1, DIR_INV_ACK, line)
    assert directory.responses[0].popleft() == (RSP_GRANT_SHARED, line, 0)


def test_request_to_a_line_with_an_open_transaction_is_retried():
    directory = ready_directory()
    line = granule(OUTSIDE)
    directory.request(0, DIR_READ_SHARED, line)
    directory.request(1, DIR_READ_SHARED, line)
    assert directory.responses[1].popleft() == (RSP_RETRY, line, 0)
    directory.request(1, DIR_EVICT, line)
    assert not directory.responses[1]


# R7: DIRECTORY-ONLY COMMANDS PASS PARKED ACCESSES
def test_r7_invalidate_acknowledge_skips_the_parked_load():
    tile = tile_with_window()
    tile.apply_update(arm(3, True))
    assert tile.run(0, REGION, OP_LOAD) == STALL
    assert tile.run(0, OUTSIDE, OP_INV_ACK) == REDIRECT
    assert tile.redirect_pop().cmd == OP_INV_ACK
    assert len(tile.replay[0]) == 1


def test_r7_full_replay_queue_holds_the_port_until_a_release():
    tile = tile_with_window()
    tile.apply_update(arm(3, True))
    for i in range(REPLAY_DEPTH):
        assert tile.run(0, REGION + 0x40 * i, OP_LOAD) == STALL
    held = tile.submit(0, REGION, OP_LOAD)
    tile.decide(held)
    assert tile.write(held) is None
    ack = tile.submit(0, OUTSIDE, OP_INV_ACK)
    tile.decide(ack)
    assert tile.pipeline[0] == [held, ack]
    assert not tile.redirect

    tile.apply_update(release(3))
    drain(tile, 0)
    assert tile.write(held) == STALL
    assert tile.write(ack) == REDIRECT
    assert [access.address for access in drain(tile, 0)] == [REGION]


# COVER RANGE OF QUEUED CHANNELS
def decision(tile, address, cmd=OP_LOAD):
    return decide(tile.entries, tile.window_base, tile.window_limit, address, cmd, tile.cover)


def covered_block():
    block = Block(entries=1)
    block.tiles[0].set_window(0x0000_0000, 0x000F_FFC0)
    block.dma_message(dma_start_message(1, True, granule(0x8000), granule(0x8FC0)))
    assert block.settle() == [1]
    return block


def test_queued_region_is_covered_until_no_channel_is_queued():
    block = covered_block()
    tile = block.tiles[0]
    block.dma_message(dma_start_message(2, False, granule(REGION), granule(REGION_END)))
    block.dma_message(dma_start_message(3, False, granule(0x3000), granule(0x3FC0)))
    assert [update.op for update in block.regions.updates[0]] == [UPDATE_COVER, UPDATE_COVER]
    block.step()
    assert tile.cover == Range(granule(REGION), granule(REGION_END))
    block.step()
    assert tile.cover == Range(granule(REGION), granule(0x3FC0))
    assert tile.epoch == 0
    for address in (REGION, 0x2000, 0x3FC0):
        assert decision(tile, address) == STALL
    assert decision(tile, 0x4000) == PASS
    assert decision(tile, OUTSIDE) == REDIRECT

    block.dma_message(dma_done_message(1))
    assert block.step() == [2]
    assert tile.cover is not None and decision(tile, REGION) == STALL

    block.dma_message(dma_done_message(2))
    assert [update.op for update in block.regions.updates[0]] == [UPDATE_RELEASE_ARM]
    assert block.step() == [3]
    assert tile.cover is not None and block.regions.cover[0] is not None
    block.step()
    assert tile.cover is None and block.regions.cover[0] is None
    assert decision(tile, REGION) == PASS
    assert decision(tile, 0x3000) == PASS
    assert decision(tile, 0x3000, OP_STORE) == STALL


def test_parked_access_behind_the_cover_replays_after_uncover():
    block = covered_block()
    tile = block.tiles[0]
    block.dma_message(dma_start_message(2, False, granule(REGION), granule(REGION_END)))
    block.step()
    assert tile.run(0, REGION, OP_LOAD) == STALL

    block.dma_message(dma_done_message(1))
    assert block.step() == [2]
    assert tile.replay_pass(0) == []
    assert len(tile.replay[0]) == 1

    block.step()
    assert tile.cover is None
    assert [access.address for access in tile.replay_pass(0)] == [REGION]
    assert tile.local_accept(0).address == REGION
    block.dma_message(dma_done_message(2))
    block.settle()
    assert block.regions.idle()


# ACKNOWLEDGE CHANNEL
def test_invalidate_acknowledge_reaches_the_directory_past_blocked_ports():
    block = Block()
    block.directory.clear_step(256)
    tile = block.tiles[0]
    tile.set_window(0x0000_0000, 0x000F_FFC0)
    line = granule(OUTSIDE)
    block.directory.request(0, DIR_READ_EXCLUSIVE, line)
    block.directory.noc_receive(FLIT_GRANT_EXCLUSIVE, 0)
    block.directory.request(1, DIR_READ_SHARED, line)
    assert block.directory.responses[0].pop() == (RSP_INVALIDATE, line, 0)

    for i in range(REDIRECT_DEPTH - 1):
        assert tile.run(0, OUTSIDE + 0x40 * (i + 1), OP_LOAD) == REDIRECT
    tile.apply_update(arm(3, True))
    for port in range(PORTS):
        for i in range(REPLAY_DEPTH):
            assert tile.run(port, REGION + 0x40 * i, OP_LOAD) == STALL
        while tile.ready(port):
            tile.decide(tile.submit(port, REGION, OP_LOAD))
        assert tile.write(tile.pipeline[port][0]) is None
    assert tile.submit(0, OUTSIDE, OP_INV_ACK) is None

    assert tile.ack_submit(ACK_INV_ACK, line)
    assert tile.ack_write()
    forwarded = [block.forward(0) for _ in range(REDIRECT_DEPTH)]
    assert [access.cmd for access in forwarded] == [OP_LOAD] * (REDIRECT_DEPTH - 1) + [OP_INV_ACK]
    assert block.directory.responses[1].pop() == (RSP_GRANT_SHARED, line, 0)


# R8: BIST ONLY WHEN IDLE, AND THE CLEARING PASS
def test_r8_bist_refused_with_a_channel_armed():
    block = Block()
    block.dma_message(dma_start_message(3, True, 0, 63))
    block.settle()
    assert block.bist_start() == {"done": True, "refused": True}
    assert not block.ports_closed()


def test_r8_bist_closes_the_ports_until_reset():
    block = Block()
    assert block.bist_start() == {"done": True, "refused": False}
    assert block.ports_closed()
    block.reset()
    assert not block.ports_closed()
    assert not block.directory.ready
    block.directory.clear_step(255)
    assert not block.directory.ready
    block.directory.clear_step(1)
    assert block.directory.ready


def test_r8_request_before_the_clearing_pass_is_refused():
    directory = Directory()
    with pytest.raises(AssertionError):
        directory.request(0, DIR_READ_SHARED, 0)


# R9: LOOKUP RATES
def test_r9_lookup_rates():
    directory = ready_directory()
    line = granule(OUTSIDE)
    directory.request(0, DIR_READ_SHARED, line)
    directory.noc_receive(FLIT_GRANT_SHARED, 0)

    changes = [directory.request(tile, DIR_READ_SHARED, line) for tile in range(1, 8)]
    assert all(changes)
    assert len(changes) / lookup_cycles(changes) == 0.5

    directory.request(0, DIR_READ_EXCLUSIVE, line)
    retried = [directory.request(tile, DIR_READ_SHARED, line) for tile in range(1, 8)]
    assert not any(retried)
    assert len(retried) / lookup_cycles(retried) == 1.0
