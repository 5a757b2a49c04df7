from pathlib import Path

import pytest

from conftest import assert_refused, built_config, relocated_config, run_pardalote
from pardalote import check
from pardalote import config as config_module
from pardalote.errors import InputError

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"


# Instance power

def write(tmp_path, text, name="power.tsv"):
    path = tmp_path / name
    path.write_text(text)
    return path


def test_power_reads(tmp_path):
    path = write(tmp_path, HEADER
                 + "u_core/u1\tsg13g2_inv_1\t1e-6\t2e-6\t1e-9\t3.001e-6\n"
                 + "u_sram\tRM_IHPSG13_1P_256x32_c2_bm_bist\t0.001\t0.002\t0\t0.003\n"
                 + "u_idle\tsg13g2_fill_1\t0\t0\t0\t0\n")
    power = check.instance_power(str(path))
    assert power["u_core/u1"] == pytest.approx(3.001e-6)
    assert power["u_sram"] == pytest.approx(0.003)
    assert power["u_idle"] == 0
    assert len(power) == 3


def test_power_columns_by_name(tmp_path):
    # Columns are found by their header name, in any order, with others ignored.
    path = write(tmp_path, "total_w\tnote\tinstance\n5e-6\tx\tu1\n")
    assert check.instance_power(str(path)) == {"u1": pytest.approx(5e-6)}


def test_power_escaped_names(tmp_path):
    path = write(tmp_path, HEADER + "u\\[3\\]\tsg13g2_inv_1\t0\t0\t0\t1e-6\n")
    power = check.instance_power(str(path))
    assert len(power) == 1
    name = next(iter(power))
    assert name.replace("\\", "") == "u[3]"


POWER_FAULTS = {
    "not a number": HEADER + "u1\tc\t0\t0\t0\tlots\n",
    "negative": HEADER + "u1\tc\t0\t0\t0\t-1e-6\n",
    "infinite": HEADER + "u1\tc\t0\t0\t0\tinf\n",
    "not a number value": HEADER + "u1\tc\t0\t0\t0\tnan\n",
    "listed twice": HEADER + "u1\tc\t0\t0\t0\t1e-6\nu1\tc\t0\t0\t0\t2e-6\n",
    "no rows": HEADER,
    "empty file": "",
    "no instance column": "name\tcell\ttotal_w\nu1\tc\t1e-6\n",
    "no total column": "instance\tcell\tpower_w\nu1\tc\t1e-6\n",
    "short row": HEADER + "u1\tc\t0\t0\t1e-6\n",
    "long row": HEADER + "u1\tc\t0\t0\t0\t1e-6\textra\n",
}


@pytest.mark.parametrize("fault", sorted(POWER_FAULTS))
def test_power_fault(tmp_path, fault):
    path = write(tmp_path, POWER_FAULTS[fault])
    with pytest.raises(InputError) as caught:
        check.instance_power(str(path))
    assert caught.value.path == str(path)


def test_power_missing_file(tmp_path):
    path = tmp_path / "absent.tsv"
    with pytest.raises(InputError) as caught:
        check.instance_power(str(path))
    assert caught.value.path == str(path)


# SPEF nets
# Net names come from the *D_NET lines, through the name map, with
# backslashes dropped.

SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "sample"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 clk
*2 data\\[3\\]
*3 u_core/n_12

*D_NET *1 0.012
*CONN
*P clk I
*END

*D_NET *2 0.003
*CONN
*END

*D_NET *3 0.001
*CONN
*END

*D_NET plain_net 0.002
*CONN
*END
"""


def test_spef_nets(tmp_path):
    path = write(tmp_path, SPEF, "design.spef")
    nets = {name.replace("\\", "") for name in check.spef_nets(str(path))}
    assert nets == {"clk", "data[3]", "u_core/n_12", "plain_net"}



# Against a built block

@pytest.mark.needs_build
def test_spef_net_not_in_database(tmp_path):
    config = built_config("memctl_small")
    spef = Path(config_module.load(config).corners["slow"].spef)
    ghost = tmp_path / spef.name
    ghost.write_text(spef.read_text() + "\n*D_NET ghost_net_of_the_test 0.001\n*CONN\n*END\n")
    copy = relocated_config(config, tmp_path, spef=ghost)
    line = assert_refused(run_pardalote("check", copy), ghost)
    assert "ghost_net_of_the_test" in line


@pytest.mark.needs_build
def test_power_instance_not_in_database(tmp_path):
    config = built_config("memctl_small")
    power = Path(config_module.load(config).power.instances)
    header = power.read_text().splitlines()[0].split("\t")
    row = ["0"] * len(header)
    row[header.index("instance")] = "ghost_instance_of_the_test"
    row[header.index("total_w")] = "1e-6"
    ghost = tmp_path / power.name
    ghost.write_text(power.read_text().rstrip("\n") + "\n" + "\t".join(row) + "\n")
    copy = relocated_config(config, tmp_path, instances=ghost)
    line = assert_refused(run_pardalote("check", copy), ghost)
    assert "ghost_instance_of_the_test" in line
