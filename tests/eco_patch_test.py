#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch_test.py   Netlist patch on a small case and broken inputs
# ------------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CASE = os.path.join(HERE, "cases", "eco_patch")
SCRIPT = os.path.join(HERE, "..", "scripts", "eco_patch.py")
PROVER = os.path.join(HERE, "..", "tools", "prove_cones.sh")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R")]
LIBERTY = [os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_TT_nldm_{stamp}")
           for vt in ("LVT", "RVT")
           for group, stamp in (("SIMPLE", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("SEQ", "220123.lib"))]

FIRST_REWIRE = ("rewire u_arbiter/pend[0] QN OR2x2_ASAP7_75t_R "
                "A=~u_arbiter/pend[0] B=u_arbiter/stop[0]\n")


def read(name):
    with open(os.path.join(CASE, name)) as handle:
        return handle.read()


class NetlistPatch(unittest.TestCase):
    def edit(self, name, old, new):
        text = read(name)
        self.assertIn(old, text)
        return text.replace(old, new)

    def run_patch(self, new=None, base=None, patch=None, prove=None):
        with tempfile.TemporaryDirectory(prefix="eco_patch_") as folder:
            paths = {}
            for name, text in (("new.v", new), ("base.v", base), ("patch.txt", patch)):
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(read(name) if text is None else text)
            tcl = os.path.join(folder, "edits.tcl")
            command = [sys.executable, SCRIPT, "--new", paths["new.v"], "--base", paths["base.v"],
                       "--patch", paths["patch.txt"], "--prefix", "eco_t", "--tcl", tcl]
            command += [word for path in LEFS for word in ("--lef", path)]
            command += [word for path in LIBERTY for word in ("--liberty", path)]
            if prove is not None:
                command += ["--prove", prove, "--prove-dir", os.path.join(folder, "proofs")]
            result = subprocess.run(command, capture_output=True, text=True)
            edits = ""
            if os.path.exists(tcl):
                with open(tcl) as handle:
                    edits = handle.read()
        return result, edits

    # ------------------------------------------------------------------ good case
    def test_patch_passes(self):
        result, edits = self.run_patch()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("rewired nets      2", result.stdout)
        self.assertIn("rewired loads     4", result.stdout)
        self.assertIn("new registers     2", result.stdout)
        self.assertIn("endpoints changed 1", result.stdout)
        self.assertIn("8192 new patterns, 0 endpoints differ", result.stdout)
        self.assertIn("changed cell u_ring/read_data[3]$_DFF_P_ D", result.stdout)
        self.assertIn("eco_flop {u_arbiter/stop\\[0\\]$_DFF_P_} SDFHx1_ASAP7_75t_L {u_arbiter/pend[0]$_DFF_P_}",
                      edits)

        # Both loads of one register output must read the same rewire gate.
        roots = {}
        for line in edits.splitlines():
            if line.startswith("eco_root "):
                proc, instance, pin, net = line.split()
                roots[instance, pin] = net
        self.assertEqual(roots["{u_arbiter/_12_}", "A"], roots["{u_arbiter/_17_}", "A"])
        self.assertEqual(roots["{u_arbiter/_13_}", "A"], roots["{u_arbiter/_15_}", "A"])
        self.assertNotEqual(roots["{u_arbiter/_12_}", "A"], roots["{u_arbiter/_13_}", "A"])
        self.assertIn(("{u_ring/read_data[3]$_DFF_P_}", "D"), roots)
        self.assertNotIn("SI", [pin for instance, pin in roots])

    def test_hold_buffer_on_chain(self):
        base = self.edit("base.v", "    .SE(scan_en),\n    .SI(pend0_n));",
                         "    .SE(scan_en),\n    .SI(chain_hold));\n"
                         " BUFx2_ASAP7_75t_L hold1 (.A(pend0_n),\n    .Y(chain_hold));")
        base = base.replace(" wire rdata3_n;\n", " wire rdata3_n;\n wire chain_hold;\n")
        result, edits = self.run_patch(base=base)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("rewired loads     4", result.stdout)
        self.assertNotIn("eco_root {hold1}", edits)

    def test_rewire_reads_register_before_hold_buffer(self):
        # The hold buffer carries the register's value later, so the rewire
        # gate must read the register's own output.
        base = self.edit("base.v", "    .SE(scan_en),\n    .SI(pend0_n));",
                         "    .SE(scan_en),\n    .SI(chain_hold));\n"
                         " BUFx2_ASAP7_75t_L hold1 (.A(pend0_n),\n    .Y(chain_hold));")
        base = base.replace(" wire rdata3_n;\n", " wire rdata3_n;\n wire chain_hold;\n")
        result, edits = self.run_patch(base=base)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("[eco_leaf {u_arbiter/pend[0]$_DFF_P_} QN]", edits)
        self.assertNotIn("[eco_leaf {hold1} Y]", edits)

    def test_rare_net_is_copied(self):
        # Both netlists drive flag from the AND of twenty inputs, and in the
        # new one stop[0] also needs twenty inputs with the last inverted. Both
        # ANDs are 0 on every random pattern, so only the proof of equal
        # functions keeps the patch from reading flag's gate for the new one.
        ports = ("    scan_out,\n    w,\n    flag);", " input [19:0] w;\n output flag;\n")
        chain = ""
        for chunk in range(4):
            bits = "".join(f"    .{pin}(w[{5 * chunk + index}]),\n" for index, pin in enumerate("ABCDE"))
            chain += f" AND5x1_ASAP7_75t_L wide_{chunk} (\n{bits}    .Y(chunk_{chunk}));\n"
        chain += (" AND4x1_ASAP7_75t_L wide_all (.A(chunk_0),\n    .B(chunk_1),\n    .C(chunk_2),\n"
                  "    .D(chunk_3),\n    .Y(flag));\n")
        wires = " wire chunk_0;\n wire chunk_1;\n wire chunk_2;\n wire chunk_3;\n"

        def widen(text):
            text = text.replace("    scan_out);", ports[0], 1).replace(" output scan_out;\n", " output scan_out;\n" + ports[1], 1)
            text = text.replace(" wire pend0_d;\n", " wire pend0_d;\n" + wires, 1)
            return text.replace("endmodule", chain + "endmodule", 1)

        base = widen(read("base.v"))
        new = widen(read("new.v"))
        new = new.replace(" wire pend0_d;\n", " wire pend0_d;\n wire w19_n;\n wire odd_chunk;\n wire odd_all;\n", 1)
        new = new.replace("    .B(late),\n    .Y(stop0_d));", "    .B(late),\n    .Y(stop0_plain));", 1)
        new = new.replace(" wire pend0_d;\n", " wire pend0_d;\n wire stop0_plain;\n", 1)
        new = new.replace("endmodule",
                          " INVx1_ASAP7_75t_L odd_inv (.A(w[19]),\n    .Y(w19_n));\n"
                          " AND5x1_ASAP7_75t_L odd_last (.A(w[15]),\n    .B(w[16]),\n    .C(w[17]),\n"
                          "    .D(w[18]),\n    .E(w19_n),\n    .Y(odd_chunk));\n"
                          " AND4x1_ASAP7_75t_L odd_wide (.A(chunk_0),\n    .B(chunk_1),\n    .C(chunk_2),\n"
                          "    .D(odd_chunk),\n    .Y(odd_all));\n"
                          " AND2x2_ASAP7_75t_L odd_stop (.A(stop0_plain),\n    .B(odd_all),\n    .Y(stop0_d));\n"
                          "endmodule", 1)
        result, edits = self.run_patch(new=new, base=base)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertRegex(edits, r"eco_cell eco_t_\d+ AND4x1_ASAP7_75t_L ")
        self.assertNotIn("[eco_leaf {wide_all} Y]", edits)

    # ------------------------------------------------------------------ proven reuse
    def parity_case(self, rare=False):
        """Both netlists drive flag from a twelve-input XOR tree, and the new
        one also ANDs stop[0] with the same parity from a chain of its own.
        Twelve sources are more than the patterns cover, so the base tree is
        read only if the checker proves the two equal. With rare, the base's
        flag also takes the AND of w[19:0], and the new chain the AND of
        w[19:0] with w[19] inverted: both ANDs are 0 on every random pattern,
        so the two differ only where the checker looks."""
        width = 20 if rare else 12
        ports = ("    scan_out,\n    w,\n    flag);", f" input [{width - 1}:0] w;\n output flag;\n")
        tree = ""
        wires = ""
        for index in range(6):
            tree += (f" XOR2xp5_ASAP7_75t_L pair_{index} (.A(w[{2 * index}]),\n    .B(w[{2 * index + 1}]),\n"
                     f"    .Y(pair_{index}_y));\n")
            wires += f" wire pair_{index}_y;\n"
        for index, (a, b) in enumerate(((0, 1), (2, 3), (4, 5))):
            tree += (f" XOR2xp5_ASAP7_75t_L quad_{index} (.A(pair_{a}_y),\n    .B(pair_{b}_y),\n"
                     f"    .Y(quad_{index}_y));\n")
            wires += f" wire quad_{index}_y;\n"
        tree += " XOR2xp5_ASAP7_75t_L half (.A(quad_0_y),\n    .B(quad_1_y),\n    .Y(half_y));\n"
        wires += " wire half_y;\n"

        def and_tree(prefix, last):
            text = ""
            for chunk in range(4):
                bits = "".join(f"    .{pin}({last if 5 * chunk + index == 19 else f'w[{5 * chunk + index}]'}),\n"
                               for index, pin in enumerate("ABCDE"))
                text += f" AND5x1_ASAP7_75t_L {prefix}_{chunk} (\n{bits}    .Y({prefix}_{chunk}_y));\n"
            text += (f" AND4x1_ASAP7_75t_L {prefix}_all (.A({prefix}_0_y),\n    .B({prefix}_1_y),\n"
                     f"    .C({prefix}_2_y),\n    .D({prefix}_3_y),\n    .Y({prefix}_y));\n")
            return text, "".join(f" wire {prefix}_{chunk}_y;\n" for chunk in range(4)) + f" wire {prefix}_y;\n"

        if rare:
            text, names = and_tree("rare", "w[19]")
            tree += text
            wires += names + " wire parity_y;\n"
            tree += " XOR2xp5_ASAP7_75t_L parity (.A(half_y),\n    .B(quad_2_y),\n    .Y(parity_y));\n"
            tree += " XOR2xp5_ASAP7_75t_L parity_rare (.A(parity_y),\n    .B(rare_y),\n    .Y(flag));\n"
        else:
            tree += " XOR2xp5_ASAP7_75t_L parity (.A(half_y),\n    .B(quad_2_y),\n    .Y(flag));\n"

        def widen(text):
            text = text.replace("    scan_out);", ports[0], 1).replace(" output scan_out;\n", " output scan_out;\n" + ports[1], 1)
            text = text.replace(" wire pend0_d;\n", " wire pend0_d;\n" + wires, 1)
            return text.replace("endmodule", tree + "endmodule", 1)

        base = widen(read("base.v"))
        new = widen(read("new.v"))
        chain = ""
        names = "".join(f" wire chain_{index}_y;\n" for index in range(11))
        previous = "w[11]"
        for index in range(10, -1, -1):
            chain += (f" XOR2xp5_ASAP7_75t_L chain_{index} (.A({previous}),\n    .B(w[{index}]),\n"
                      f"    .Y(chain_{index}_y));\n")
            previous = f"chain_{index}_y"
        if rare:
            text, odd_names = and_tree("odd", "w19_n")
            chain += " INVx1_ASAP7_75t_L odd_inv (.A(w[19]),\n    .Y(w19_n));\n" + text
            chain += (" XOR2xp5_ASAP7_75t_L chain_rare (.A(chain_0_y),\n    .B(odd_y),\n    .Y(chain_rare_y));\n")
            names += odd_names + " wire w19_n;\n wire chain_rare_y;\n"
            previous = "chain_rare_y"
        chain += f" AND2x2_ASAP7_75t_L odd_stop (.A(stop0_plain),\n    .B({previous}),\n    .Y(stop0_d));\n"
        new = new.replace(" wire pend0_d;\n", " wire pend0_d;\n wire stop0_plain;\n" + names, 1)
        new = new.replace("    .B(late),\n    .Y(stop0_d));", "    .B(late),\n    .Y(stop0_plain));", 1)
        new = new.replace("endmodule", chain + "endmodule", 1)
        return new, base

    def test_wide_net_copied_without_proof(self):
        new, base = self.parity_case()
        result, edits = self.run_patch(new=new, base=base)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertNotIn("[eco_leaf {parity} Y]", edits)
        self.assertIn("XOR2xp5_ASAP7_75t_L", edits)

    def test_wide_net_proven_and_read(self):
        new, base = self.parity_case()
        result, edits = self.run_patch(new=new, base=base, prove=PROVER)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("[eco_leaf {parity} Y]", edits)
        self.assertNotIn("XOR2xp5_ASAP7_75t_L", edits)
        self.assertRegex(result.stdout, r"proven reuse      1 \(\d+ pairs proven, \d+ refuted, \d+ checker runs\)")

    def test_wide_net_refuted(self):
        # The new chain's value equals the base's flag on every pattern, but
        # the checker refutes the pair, so the chain is copied.
        new, base = self.parity_case(rare=True)
        result, edits = self.run_patch(new=new, base=base, prove=PROVER)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertNotIn("[eco_leaf {parity_rare} Y]", edits)
        self.assertIn("AND5x1_ASAP7_75t_L", edits)
        self.assertRegex(result.stdout, r"proven reuse      \d+ \(\d+ pairs proven, [1-9]\d* refuted")

    def test_prover_without_answer(self):
        new, base = self.parity_case()
        result, _ = self.run_patch(new=new, base=base, prove="false")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("gave no answer (exit 1)", result.stderr)

    # ------------------------------------------------------------------ broken inputs
    def test_buffer_to_chain_and_logic(self):
        base = self.edit("base.v", "    .SE(scan_en),\n    .SI(pend0_n));",
                         "    .SE(scan_en),\n    .SI(chain_hold));\n"
                         " BUFx2_ASAP7_75t_L hold1 (.A(pend0_n),\n    .Y(chain_hold));")
        base = base.replace(" wire rdata3_n;\n", " wire rdata3_n;\n wire chain_hold;\n")
        base = base.replace("INVx1_ASAP7_75t_L \\u_arbiter/_12_  (.A(pend0_n),",
                            "INVx1_ASAP7_75t_L \\u_arbiter/_12_  (.A(chain_hold),")
        result, _ = self.run_patch(base=base)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("rewire u_arbiter/pend[0]/QN: load hold1 leads to a scan input", result.stderr)

    def test_rewire_missing(self):
        result, _ = self.run_patch(patch=self.edit("patch.txt", FIRST_REWIRE, ""))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("endpoints changed beyond the patch file: "
                      "u_arbiter/grant[0] D, u_arbiter/grant[1] D, u_arbiter/last D (3)", result.stderr)

    def test_declared_change_unchanged(self):
        patch = read("patch.txt") + "change u_arbiter/pend[1] D\n"
        result, _ = self.run_patch(patch=patch)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("beyond the patch file: none (0); declared but unchanged: u_arbiter/pend[1] D",
                      result.stderr)

    def test_rewire_wrong_gate(self):
        patch = self.edit("patch.txt", FIRST_REWIRE, FIRST_REWIRE.replace("OR2x2", "AND2x2"))
        result, _ = self.run_patch(patch=patch)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("endpoints changed beyond the patch file: u_arbiter/grant[0] D", result.stderr)

    def test_clock_line_of_old_register(self):
        patch = self.edit("patch.txt", "clock u_arbiter/stop[1] ", "clock u_arbiter/last ")
        result, _ = self.run_patch(patch=patch)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("clock lines name registers that are not new: u_arbiter/last", result.stderr)

    def test_share_with_other_input(self):
        # stop[0] takes another input than pend[0], so it may not read pend[0]'s.
        patch = read("patch.txt") + "share u_arbiter/stop[0] u_arbiter/pend[0]\n"
        result, _ = self.run_patch(patch=patch)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("share u_arbiter/stop[0] u_arbiter/pend[0]: the D inputs differ on the patterns", result.stderr)

    def test_share_of_old_register(self):
        patch = read("patch.txt") + "share u_arbiter/last u_arbiter/pend[0]\n"
        result, _ = self.run_patch(patch=patch)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("share u_arbiter/last: not a new register", result.stderr)

    def test_cell_without_function(self):
        base = self.edit("base.v",
                         "OR2x2_ASAP7_75t_L \\u_arbiter/_15_  (.A(pend1_n),\n    .B(last),",
                         "OA21x2_ASAP7_75t_L \\u_arbiter/_15_  (.A1(pend1_n),\n    .A2(last),\n    .B(1'b1),")
        result, _ = self.run_patch(base=base)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no Liberty function for OA21x2_ASAP7_75t_L (u_arbiter/_15_)", result.stderr)


if __name__ == "__main__":
    unittest.main(verbosity=2)
