# ============================================================================
# test_mou_model.py        Directed cases for the reference model
# ============================================================================

import pytest

from mou_model import (ACQUIRE, ILLEGAL, RELAXED, RELEASE, Mou, OrderingError,
                       command_word)

TARGET = 5


def send(mou, op_class, tag, target=TARGET):
    assert mou.accept(command_word(op_class, target, tag, payload=tag))


def issue_all(mou):
    tags = mou.issue_candidates()
    for tag in tags:
        mou.issue(tag)
    return tags


def ack(mou, tag):
    return mou.ack(tag & 0x3, tag)


# ----------------------------------------------------------------------------
# Row 1: nothing held, no acquire outstanding
# ----------------------------------------------------------------------------
def test_relaxed_issues_at_once():
    mou = Mou()
    send(mou, RELAXED, 1)
    assert issue_all(mou) == [1]


def test_release_issues_when_closed_epoch_empty():
    mou = Mou()
    send(mou, RELEASE, 1)
    assert issue_all(mou) == [1]
    assert ack(mou, 1).epoch == 1


def test_release_held_until_earlier_writes_acknowledged():
    mou = Mou()
    send(mou, RELAXED, 1)
    send(mou, RELAXED, 2)
    send(mou, RELEASE, 3)
    assert issue_all(mou) == [1, 2]
    assert mou.held(TARGET) == [3]

    ack(mou, 1)
    assert mou.issue_candidates() == []
    ack(mou, 2)
    assert issue_all(mou) == [3]


def test_acquire_issues_and_blocks_target():
    mou = Mou()
    send(mou, RELAXED, 1)
    send(mou, ACQUIRE, 2)
    send(mou, RELAXED, 3)
    assert issue_all(mou) == [1, 2]
    assert mou.held(TARGET) == [3]

    ack(mou, 2)
    assert issue_all(mou) == [3]


# ----------------------------------------------------------------------------
# Row 2: head is a closing release with no followers, no acquire outstanding
# ----------------------------------------------------------------------------
def test_relaxed_passes_closing_release_in_new_epoch():
    mou = Mou()
    send(mou, RELAXED, 1)
    send(mou, RELEASE, 2)
    send(mou, RELAXED, 3)
    assert issue_all(mou) == [1, 3]
    assert mou.held(TARGET) == [2]

    assert ack(mou, 3).epoch == 1
    assert ack(mou, 1).epoch == 0
    assert issue_all(mou) == [2]


def test_release_behind_closing_release_is_follower():
    mou = Mou()
    send(mou, RELAXED, 1)
    send(mou, RELEASE, 2)
    send(mou, RELEASE, 3)
    issue_all(mou)
    assert mou.held(TARGET) == [2, 3]

    ack(mou, 1)
    assert issue_all(mou) == [2]
    ack(mou, 2)
    assert issue_all(mou) == [3]


def test_acquire_behind_closing_release_is_follower():
    mou = Mou()
    send(mou, RELAXED, 1)
    send(mou, RELEASE, 2)
    send(mou, ACQUIRE, 3)
    issue_all(mou)
    assert mou.held(TARGET) == [2, 3]

    ack(mou, 1)
    assert issue_all(mou) == [2, 3]


def test_relaxed_passes_release_after_acquire_response():
    mou = Mou()
    send(mou, RELAXED, 1)
    send(mou, ACQUIRE, 2)
    send(mou, RELEASE, 3)
    issue_all(mou)
    ack(mou, 2)
    send(mou, RELAXED, 4)
    assert issue_all(mou) == [4]
    assert mou.held(TARGET) == [3]


# ----------------------------------------------------------------------------
# Row 3: head has followers, or an acquire is outstanding
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("op_class", [RELAXED, RELEASE, ACQUIRE])
def test_held_behind_followers(op_class):
    mou = Mou()
    send(mou, RELAXED, 1)
    send(mou, RELEASE, 2)
    send(mou, ACQUIRE, 3)
    send(mou, op_class, 4)
    issue_all(mou)
    assert mou.held(TARGET) == [2, 3, 4]


@pytest.mark.parametrize("op_class", [RELAXED, RELEASE, ACQUIRE])
def test_held_behind_outstanding_acquire(op_class):
    mou = Mou()
    send(mou, ACQUIRE, 1)
    send(mou, op_class, 2)
    assert issue_all(mou) == [1]
    assert mou.held(TARGET) == [2]

    ack(mou, 1)
    assert issue_all(mou) == [2]


def test_release_behind_acquire_closes_at_once():
    mou = Mou()
    send(mou, RELAXED, 1)
    send(mou, ACQUIRE, 2)
    send(mou, RELEASE, 3)
    issue_all(mou)
    ack(mou, 1)
    assert mou.issue_candidates() == []
    ack(mou, 2)
    assert issue_all(mou) == [3]


def test_held_operations_issue_in_arrival_order():
    mou = Mou()
    send(mou, ACQUIRE, 1)
    for tag in (2, 3, 4, 5):
        send(mou, (RELAXED, RELEASE, RELAXED, ACQUIRE)[tag - 2], tag)
    issue_all(mou)

    order = []
    for tag in (1, 2, 3, 4, 5):
        ack(mou, tag)
        order += issue_all(mou)
    assert order == [2, 3, 4, 5]


def test_targets_are_independent():
    mou = Mou()
    send(mou, ACQUIRE, 1, target=7)
    send(mou, RELAXED, 2, target=8)
    assert issue_all(mou) == [1, 2]


# ----------------------------------------------------------------------------
# Acknowledgment drops and registers
# ----------------------------------------------------------------------------
def test_acknowledgment_drops():
    mou = Mou()
    send(mou, ACQUIRE, 1)
    send(mou, RELAXED, 2)
    issue_all(mou)

    assert mou.ack(0, 9) is None
    assert mou.ack(0, 1) is None
    assert mou.ack(2, 2) is None
    assert mou.counters["ACK_DROP"] == 3

    assert mou.ack(1, 1) is not None
    assert mou.ack(1, 1) is None
    assert mou.counters["ACK_DROP"] == 4
    assert mou.counters["CPL_COUNT"] == 1


def test_illegal_class_dropped():
    mou = Mou()
    send(mou, ILLEGAL, 1)
    assert mou.issue_candidates() == []
    assert mou.counters["CMD_COUNT"] == 1
    assert mou.counters["ILLEGAL"] == 1
    send(mou, RELAXED, 1)


def test_busy_tag_waits():
    mou = Mou()
    send(mou, RELAXED, 1)
    assert not mou.accept(command_word(RELAXED, TARGET, 1))
    issue_all(mou)
    ack(mou, 1)
    assert mou.accept(command_word(RELAXED, TARGET, 1))


def test_completion_fields():
    mou = Mou()
    send(mou, ACQUIRE, 6, target=0xABC)
    issue_all(mou)
    completion = ack(mou, 6)
    assert (completion.tag, completion.op_class, completion.target, completion.epoch) == \
        (6, ACQUIRE, 0xABC, 0)
    assert mou.quiescent()


# ----------------------------------------------------------------------------
# Core reset and counter clear
# ----------------------------------------------------------------------------
def test_core_reset_forgets_operations():
    mou = Mou()
    send(mou, RELAXED, 1)
    send(mou, RELEASE, 2)
    issue_all(mou)
    assert mou.ack(0, 9) is None
    mou.core_reset()
    assert mou.quiescent()
    assert mou.held(TARGET) == []
    assert set(mou.counters.values()) == {0}


def test_acknowledgments_in_clear_not_counted():
    mou = Mou()
    for tag in (1, 2, 3):
        send(mou, RELAXED, tag)
    issue_all(mou)
    mou.core_reset()
    assert ack(mou, 1) is None
    assert mou.ack(0, 9) is None
    assert mou.ack(3, 2) is None
    assert mou.counters["ACK_DROP"] == 0

    mou.clear_done()
    assert ack(mou, 2) is None
    assert mou.counters["ACK_DROP"] == 1


def test_taken_and_dropped_after_clear():
    mou = Mou()
    send(mou, RELAXED, 1)
    issue_all(mou)
    mou.core_reset()
    assert ack(mou, 1) is None
    mou.clear_done()

    send(mou, RELAXED, 1)
    issue_all(mou)
    assert mou.ack(2, 1) is None
    assert ack(mou, 1) is not None
    assert ack(mou, 1) is None
    assert mou.counters["ACK_DROP"] == 2
    assert mou.counters["CPL_COUNT"] == 1


# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
def test_early_release_is_rejected():
    mou = Mou()
    send(mou, RELAXED, 1)
    send(mou, RELEASE, 2)
    mou.issue(1)
    with pytest.raises(OrderingError):
        mou.issue(2)
