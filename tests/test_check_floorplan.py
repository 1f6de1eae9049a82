# ------------------------------------------------------------------
# test_check_floorplan.py  Floorplan check on small DEF files
# ------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_floorplan.py"

LEF = """VERSION 5.8 ;
SITE core
  CLASS CORE ;
  SIZE 0.1 BY 1.0 ;
END core
MACRO SDFF
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
{flop_pins}
END SDFF
MACRO INV
  CLASS CORE ;
  SIZE 0.5 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INV
MACRO BUFx2
  CLASS CORE ;
  SIZE 0.5 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2
MACRO INVx2
  CLASS CORE ;
  SIZE 0.5 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx2
MACRO ICGx1
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END ICGx1
MACRO TIELOx1
  CLASS CORE ;
  SIZE 0.5 BY 1.0 ;
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELOx1
MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 0.2 BY 1.0 ;
END TAP
MACRO RAM
  CLASS BLOCK ;
  SIZE 10.0 BY 40.0 ;
END RAM
END LIBRARY
"""

SETTINGS = """set tech_lef           {lef}
set cell_lefs          {{}}
set macro_lefs         {{}}
set core_width         96.0
set core_height        116.0
set core_margin_x      2.0
set core_margin_y      2.0
set utilization_target 0.5
set utilization_band   {{{band}}}
set macro_halo_x       2.0
set macro_halo_y       1.0
set signal_layers      M2-M7
set pin_edges {{
  west  {{tx_*}}
  east  {{rtx_*}}
  south {{clk pclk scan_*}}
}}
set scan_chains_clk    2
set scan_chain_pclk    2
set scan_balance       0.10
"""

LIMITS = '[routing]\ntop_layer = "M7"\n'


def flop_pins():
    pins = [("CLK", "INPUT"), ("D", "INPUT"), ("SE", "INPUT"), ("SI", "INPUT"), ("QN", "OUTPUT")]
    return "\n".join(f"  PIN {name}\n    DIRECTION {direction} ;\n  END {name}" for name, direction in pins)


def design_def(macro_orient="N", flop_clocks=("clk", "clk", "clk", "clk", "pclk", "pclk"),
               tx_location=(0, 60000), cell_location=(10000, 10000), gate_test="scan_mode",
               chain_repeater="BUFx2", die_width=100000, scan_in_1_x=60000):
    components = [f"- ram RAM + FIXED ( 40000 40000 ) {macro_orient} ;",
                  f"- inv0 INV + PLACED ( {cell_location[0]} {cell_location[1]} ) N ;",
                  "- tap0 TAP + PLACED ( 2000 2000 ) N ;",
                  "- gate0 ICGx1 + PLACED ( 30000 10000 ) N ;",
                  "- gate_buffer BUFx2 + PLACED ( 30000 12000 ) N ;",
                  "- tie0 TIELOx1 + PLACED ( 32000 12000 ) N ;",
                  f"- chain_repeater {chain_repeater} + PLACED ( 26000 12000 ) N ;"]
    for index in range(6):
        components.append(f"- f{index} SDFF + PLACED ( {5000 + 3000 * index} 20000 ) N ;")

    pin_nets = {"clk": "clk", "pclk": "pclk", "scan_mode": "scan_mode"}
    for chain in range(3):
        pin_nets[f"scan_in[{chain}]"] = f"scan_in_{chain}"
        pin_nets[f"scan_out[{chain}]"] = f"q{2 * chain + 1}"
    pin_x = {name: 10000 + 5000 * index for index, name in enumerate(pin_nets)}
    pin_x.update({"scan_in[1]": scan_in_1_x, "scan_out[1]": 65000, "scan_in[2]": 70000, "scan_out[2]": 75000})
    pins = []
    for name, net in pin_nets.items():
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        pins.append(f"- {name} + NET {net} + DIRECTION {direction} + USE SIGNAL "
                    f"+ LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( {pin_x[name]} 0 ) N ;")
    pins.append(f"- tx_data[0] + NET tx0 + DIRECTION INPUT + USE SIGNAL "
                f"+ LAYER M4 ( 0 -12 ) ( 50 12 ) + PLACED ( {tx_location[0]} {tx_location[1]} ) E ;")
    pins.append("- rtx_valid + NET q1 + DIRECTION OUTPUT + USE SIGNAL "
                "+ LAYER M4 ( 0 -12 ) ( 50 12 ) + PLACED ( 100000 60000 ) W ;")

    buffered_test = " ( gate0 SE )" if gate_test == "scan_mode" else ""
    tied_test = "" if gate_test == "scan_mode" else " ( gate0 SE )"
    nets = ["- tx0 ( PIN tx_data[0] ) ( inv0 A ) ;",
            "- d ( inv0 Y ) ( gate0 ENA ) " + " ".join(f"( f{index} D )" for index in range(6)) + " ;",
            "- scan_mode ( PIN scan_mode ) ( gate_buffer A ) ;",
            f"- scan_mode_buffered ( gate_buffer Y ){buffered_test} ;",
            f"- tie_low ( tie0 L ){tied_test} ;",
            "- gated ( gate0 GCLK ) ;"]
    for clock in ("clk", "pclk"):
        loads = " ".join(f"( f{index} CLK )" for index, name in enumerate(flop_clocks) if name == clock)
        gate = " ( gate0 CLK )" if clock == "clk" else ""
        nets.append(f"- {clock} ( PIN {clock} ) {loads}{gate} ;")
    for chain in range(3):
        first, second = 2 * chain, 2 * chain + 1
        extra = " ( PIN rtx_valid )" if chain == 0 else ""
        if chain == 1:
            nets.append(f"- scan_in_{chain} ( PIN scan_in[{chain}] ) ( chain_repeater A ) ;")
            nets.append(f"- scan_in_{chain}_repeated ( chain_repeater Y ) ( f{first} SI ) ;")
        else:
            nets.append(f"- scan_in_{chain} ( PIN scan_in[{chain}] ) ( f{first} SI ) ;")
        nets.append(f"- q{first} ( f{first} QN ) ( f{second} SI ) ;")
        nets.append(f"- q{second} ( f{second} QN ) ( PIN scan_out[{chain}] ){extra} ;")

    rows = "\n".join(f"ROW row_{index} core 2000 {2000 + 1000 * index} N DO 960 BY 1 STEP 100 0 ;"
                     for index in range(116))
    newline = "\n"
    return f"""VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {die_width} 120000 ) ;
{rows}
COMPONENTS {len(components)} ;
{newline.join(components)}
END COMPONENTS
PINS {len(pins)} ;
{newline.join(pins)}
END PINS
NETS {len(nets)} ;
{newline.join(nets)}
END NETS
END DESIGN
"""


def run_check(tmp_path, def_text, band="0.0001 0.9", routed=False):
    lef = tmp_path / "tiny.lef"
    lef.write_text(LEF.format(flop_pins=flop_pins()))
    settings = tmp_path / "settings.tcl"
    settings.write_text(SETTINGS.format(lef=lef, band=band))
    limits = tmp_path / "limits.toml"
    limits.write_text(LIMITS)
    placed = tmp_path / "placed.def"
    placed.write_text(def_text)
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(placed), "--settings", str(settings),
                           "--limits", str(limits)] + (["--routed"] if routed else []),
                          capture_output=True, text=True)


def failed_items(result):
    return [line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAIL")]


def test_good_floorplan_passes(tmp_path):
    result = run_check(tmp_path, design_def())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FAIL" not in result.stdout


def test_rotated_macro_fails(tmp_path):
    result = run_check(tmp_path, design_def(macro_orient="E"))
    assert result.returncode == 1
    assert failed_items(result) == ["orientations"]


def test_cell_in_halo_fails(tmp_path):
    result = run_check(tmp_path, design_def(cell_location=(39000, 50000)))
    assert result.returncode == 1
    assert failed_items(result) == ["keep-outs"]


def test_pin_on_wrong_edge_fails(tmp_path):
    result = run_check(tmp_path, design_def(tx_location=(100000, 60000)))
    assert result.returncode == 1
    assert failed_items(result) == ["pin"]


def test_scan_pin_outside_its_chain_share_fails(tmp_path):
    result = run_check(tmp_path, design_def(scan_in_1_x=35000))
    assert result.returncode == 1
    assert failed_items(result) == ["scan"]
    assert "scan_in[1] at x 35.000, outside 50.000 to 98.000" in result.stdout


def test_mixed_clock_chain_fails(tmp_path):
    result = run_check(tmp_path, design_def(flop_clocks=("clk", "pclk", "clk", "clk", "pclk", "pclk")))
    assert result.returncode == 1
    assert failed_items(result) == ["scan"]


def test_unreadable_def_fails(tmp_path):
    result = run_check(tmp_path, design_def().split("PINS")[0])
    assert result.returncode == 2
    assert failed_items(result) == ["input"]


def test_clock_gate_test_pin_tied_low_fails(tmp_path):
    result = run_check(tmp_path, design_def(gate_test="tie"))
    assert result.returncode == 1
    assert failed_items(result) == ["clock"]


def test_inverter_in_chain_fails(tmp_path):
    result = run_check(tmp_path, design_def(chain_repeater="INVx2"))
    assert result.returncode == 1
    assert failed_items(result) == ["scan"]


def test_die_off_fixed_outline_fails(tmp_path):
    result = run_check(tmp_path, design_def(die_width=101000))
    assert result.returncode == 1
    assert failed_items(result) == ["outline"]


def test_utilization_outside_band_fails(tmp_path):
    result = run_check(tmp_path, design_def(), band="0.50 0.60")
    assert result.returncode == 1
    assert failed_items(result) == ["utilization"]


def test_routed_design_reports_utilization_only(tmp_path):
    result = run_check(tmp_path, design_def(), band="0.50 0.60", routed=True)
    assert result.returncode == 0, result.stdout
    assert "NOTE  utilization" in result.stdout


def test_routed_design_still_fails_outline(tmp_path):
    result = run_check(tmp_path, design_def(die_width=101000), routed=True)
    assert result.returncode == 1
    assert failed_items(result) == ["outline"]
