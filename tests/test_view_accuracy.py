"""Context SDC, comparison and arc moves of the view accuracy script."""

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import view_accuracy  # noqa: E402

REFERENCE = "-reference_pin [get_pins {u_port.q_reg/CLK}]"
SDC = f"""current_design lsm_top
create_clock -name clk -period 8.700000 [get_ports {{clk}}]
set_input_delay 0.000000 -clock [get_clocks {{clk}}] -min -add_delay {REFERENCE} [get_ports {{a}}]
set_input_delay 3.500000 -clock [get_clocks {{clk}}] -max -add_delay {REFERENCE} [get_ports {{a}}]
set_output_delay 0.000000 -clock [get_clocks {{clk}}] -min -add_delay {REFERENCE} [get_ports {{y}}]
set_output_delay 3.500000 -clock [get_clocks {{clk}}] -max -add_delay {REFERENCE} [get_ports {{y}}]
set_max_delay -ignore_clock_latency\\
    -from [get_ports {{rst_n}}] 4.350000
"""

LIBERTY = """library (block_slow) {
  cell (block) {
    pin("clk") {
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
          values("3.00000,3.10000");
        }
      }
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
          values("2.00000,2.10000");
        }
      }
    }
    pin("a") {
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_6) {
          values("0.10000,0.20000", \\
 "0.30000,0.40000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_6) {
          values("1.00000,1.10000");
        }
      }
    }
    pin("y") {
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
          values("3.50000,3.60000");
        }
        rise_transition(template_4) {
          values("0.05000,0.06000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
          values("3.70000,3.80000");
        }
        rise_transition(template_4) {
          values("0.05000,0.06000");
        }
      }
    }
  }
}
"""


def test_context_sdc_counts_from_the_reference_arrival():
    text = view_accuracy.context_sdc(SDC, {"u_port.q_reg/CLK": (3.0, 3.3)})
    assert "current_design context" in text
    assert "reference_pin" not in text
    assert "set_input_delay 3.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {a}]" in text
    assert "set_input_delay 6.800000 -clock [get_clocks {clk}] -max -add_delay [get_ports {a}]" in text
    assert "set_output_delay -3.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {y}]" in text
    assert "set_output_delay 0.200000 -clock [get_clocks {clk}] -max -add_delay [get_ports {y}]" in text
    assert "set_max_delay -ignore_clock_latency     -from [get_ports {rst_n}] 4.350000" in text


def test_reference_outside_a_port_delay_is_refused():
    with pytest.raises(ValueError):
        view_accuracy.context_sdc(f"set_max_delay 1.0 {REFERENCE} -to [get_ports y]\n",
                                  {"u_port.q_reg/CLK": (3.0, 3.3)})


def test_arcs_move_and_transitions_stay():
    shifts = {("a", "setup"): 0.05, ("a", "hold"): 0.01, ("y", "late"): 0.1, ("y", "early"): -0.2,
              ("clk", "latest"): 0.3, ("clk", "earliest"): -0.4}
    text, moved = view_accuracy.correct_view(LIBERTY, shifts)
    assert moved == set(shifts)
    assert 'values("0.15000,0.25000", \\\n "0.35000,0.45000");' in text
    assert 'values("1.01000,1.11000");' in text
    assert 'values("3.30000,3.40000");' in text
    assert 'values("3.80000,3.90000");' in text
    assert 'values("3.30000,3.40000");' in text and 'values("1.60000,1.70000");' in text
    assert text.count('values("0.05000,0.06000");') == 2


def test_an_arc_that_is_not_there_is_reported():
    _, moved = view_accuracy.correct_view(LIBERTY, {("a", "late"): 0.1})
    assert moved == set()


def test_shifts_take_the_worse_mode_and_the_guard():
    func = {("a", "setup"): 3.0, ("a", "hold"): -20.0, ("y", "setup"): 1.0, ("y", "hold"): 4.0,
            ("clk", "setup"): 10.0, ("clk", "hold"): -1.0}
    shift = {("a", "setup"): 5.0, ("a", "hold"): -30.0, ("y", "setup"): -10.0, ("y", "hold"): 0.0,
             ("clk", "setup"): 0.0, ("clk", "hold"): 0.0}
    shifts = view_accuracy.view_shifts([func, shift], {"a": "input", "y": "output"}, 2.0)
    assert shifts[("a", "setup")] == pytest.approx(0.007)
    assert ("a", "hold") not in shifts
    assert shifts[("y", "late")] == pytest.approx(0.003 / 1.05)
    assert shifts[("y", "early")] == pytest.approx(-0.006 / 0.95)
    assert shifts[("clk", "latest")] == pytest.approx(0.012 / 1.05)
    assert shifts[("clk", "earliest")] == pytest.approx(-0.002 / 0.95)


def test_a_check_that_the_view_lacks_cannot_be_moved():
    with pytest.raises(ValueError):
        view_accuracy.view_shifts([{("a", "setup"): None}], {"a": "input"}, 2.0)


def test_groups_fail_on_optimism_and_missing_checks():
    found = {("req_row[0]", "setup"): -3.0, ("req_row[0]", "hold"): 6.0, ("rsp_valid", "setup"): 1.0,
             ("rsp_valid", "hold"): None, ("rst_n", "setup"): -2.0}
    rows = {row["group"]: row for row in view_accuracy.group_rows("lsm_bank", "func", "slow", found, 5.0)}
    assert not rows["request"]["ok"] and rows["request"]["optimism_ps"] == "6.0"
    assert rows["request"]["pessimism_ps"] == "3.0" and rows["request"]["pessimism_at"] == "req_row[0] setup"
    assert not rows["response"]["ok"] and rows["response"]["missing"] == 1
    assert rows["reset"]["ok"]


def test_varied_context():
    text = ("set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} [get_ports {clk}]\n"
            "set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} [get_ports {a}]\n"
            "set_load -pin_load 0.010000 [get_ports {y}]\n"
            "set_timing_derate -early 0.950000\n")
    varied = view_accuracy.varied_sdc(text, "sg13g2_buf_1", 5.0, derate=False)
    assert "-lib_cell sg13g2_buf_8 -pin {X} [get_ports {clk}]" in varied
    assert "-lib_cell sg13g2_buf_1 -pin {X} [get_ports {a}]" in varied
    assert "set_load -pin_load 0.050000 [get_ports {y}]" in varied
    assert "set_timing_derate" not in varied
    assert view_accuracy.varied_sdc(text) == text
