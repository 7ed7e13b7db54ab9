# ------------------------------------------------------------------------------
# test_fanout.py  Fan-out walk through repeaters
# ------------------------------------------------------------------------------

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts", "checks"))

from fanout import fanout_ends  # noqa: E402

# buf_a and buf_b repeat n1 onto n2 and n3, and buf_c feeds n2 back into n1.
# inv_d has no output net. Loads are (cell, pin), outputs as (cell, "Y").
LOADS = {
    "n1": [("buf_a", "A"), ("and_1", "B"), ("buf_b", "A")],
    "n2": [("buf_a", "Y"), ("or_2", "A"), ("buf_c", "A"), ("inv_d", "A")],
    "n3": [("buf_b", "Y"), ("xor_3", "B"), ("PIN", "data_out")],
}
OUTPUTS = {"buf_a": "n2", "buf_b": "n3", "buf_c": "n1", "inv_d": None}


def loads(net):
    return LOADS.get(net, [])


def through(load):
    cell, pin = load
    return [OUTPUTS[cell]] if cell in OUTPUTS and pin == "A" else None


def not_driver(load):
    return load[1] != "Y"


# ==============================================================================
# Walk
# ==============================================================================
def test_ends_in_walk_order():
    assert fanout_ends(["n1"], loads, through, not_driver) == [
        ("and_1", "B"), ("xor_3", "B"), ("PIN", "data_out"), ("or_2", "A")]


def test_keeps_every_stop_without_keep():
    assert fanout_ends(["n1"], loads, through) == [
        ("and_1", "B"), ("buf_b", "Y"), ("xor_3", "B"), ("PIN", "data_out"), ("buf_a", "Y"), ("or_2", "A")]


def test_stops_everywhere_without_steps():
    assert fanout_ends(["n2"], loads, lambda load: None, not_driver) == [
        ("or_2", "A"), ("buf_c", "A"), ("inv_d", "A")]


def test_unconnected_and_unknown_nets():
    assert fanout_ends([None], loads, through) == []
    assert fanout_ends(["n9"], loads, through) == []


# ==============================================================================
# Bad input
# ==============================================================================
def test_bare_net_name_fails():
    with pytest.raises(TypeError, match="list of nets"):
        fanout_ends("n1", loads, through)


def test_bare_step_name_fails():
    with pytest.raises(TypeError, match="not a list of nets"):
        fanout_ends(["n1"], loads, lambda load: OUTPUTS.get(load[0]) if load[1] == "A" else None)
