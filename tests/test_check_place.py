# Unclocked register pins in the placement check
import importlib.util
import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
spec = importlib.util.spec_from_file_location("check_place", os.path.join(ROOT, "scripts", "check_place.py"))
check_place = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_place)

DONE = "check_place: done"


def session(*pins, count=None):
    count = len(pins) if count is None else count
    return "\n".join([f"Warning: There are {count} unclocked register/latch pins.", *[f"  {pin}" for pin in pins], DONE])


def test_spare_flops_alone_pass():
    assert check_place.judge(session("spare_i00_sdff/CLK", "spare_i12_sdff/CLK"), 0) == []


def test_another_unclocked_register_fails():
    failures = check_place.judge(session("spare_i00_sdff/CLK", "u_core/state_q_reg/CLK"), 0)
    assert failures and "first u_core/state_q_reg/CLK" in failures[0]


def test_a_spare_gate_is_no_excuse():
    assert check_place.judge(session("spare_i00_nand2/A"), 0)


def test_a_short_list_fails():
    failures = check_place.judge(session("spare_i00_sdff/CLK", count=3), 0)
    assert failures and "cannot read the list of pins" in failures[0]


def test_shift_mode_leaves_unclocked_pins():
    assert check_place.judge(session("u_core/state_q_reg/CLK"), 0, endpoints=False) == []
