#!/usr/bin/env python3
import itertools
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scanlib

failed = False


def result(name, passed, reason=""):
    global failed
    print(f"PASS {name}" if passed else f"FAIL {name}: {reason}")
    failed |= not passed


def table(text, variables):
    function = scanlib.Function(text)
    return [function.evaluate(dict(zip(variables, values))) for values in itertools.product((0, 1), repeat=len(variables))]


def reference(expression, variables):
    return [int(bool(expression(*values))) for values in itertools.product((0, 1), repeat=len(variables))]


# liberty functions
cases = [
    ("(A1 * A2) + (B)", ("A1", "A2", "B"), lambda a1, a2, b: a1 and a2 or b),
    ("!(A ^ B)", ("A", "B"), lambda a, b: a == b),
    ("A B + C'", ("A", "B", "C"), lambda a, b, c: a and b or not c),
    ("A | B & C", ("A", "B", "C"), lambda a, b, c: a or (b and c)),
    ("A ^ B * C", ("A", "B", "C"), lambda a, b, c: (a ^ b) and c),
    ("(!D * !SE) + (!D * !SI) + (SE * !SI)", ("D", "SE", "SI"), lambda d, se, si: not (si if se else d)),
    ("(A)(B)'", ("A", "B"), lambda a, b: a and not b),
]
wrong = [text for text, variables, expression in cases if table(text, variables) != reference(expression, variables)]
result("liberty_functions", not wrong, f"wrong truth table for {wrong}")

rejected = []
for text in ("A + * B", "(A * B", "A $ B", ""):
    try:
        scanlib.Function(text)
    except scanlib.InputError:
        rejected.append(text)
result("liberty_function_errors", len(rejected) == 4, f"accepted {set(('A + * B', '(A * B', 'A $ B', '')) - set(rejected)}")

# netlist reader
text = r"""
/* block */
module top (a, \b[0] , y, bus);
  input a;
  input \b[0] ;
  output y;
  input [3:0] bus;
  wire \n.1 ;
  (* keep *)
  BUFx2_ASAP7_75t_R u1 (.A(a), .Y(\n.1 ));
  AND2x2_ASAP7_75t_R \u[2].x  (.A(\n.1 ), .B(bus[2]), .Y(w));
  fakeram7_256x32 ram (.addr_in({bus[3:0], 4'b1010}), .clk(a));
  assign y = w;
endmodule
"""
with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
    handle.write(text)
try:
    netlist = scanlib.Netlist(handle.name)
    instances = {instance["name"]: instance for instance in netlist.instances}
    checks = [
        netlist.top == "top",
        instances["u1"]["pins"]["Y"] == ["\\n.1"],
        instances["\\u[2].x"]["pins"]["B"] == ["bus[2]"],
        instances["ram"]["pins"]["addr_in"] == ["bus[3]", "bus[2]", "bus[1]", "bus[0]", "1'b1", "1'b0", "1'b1", "1'b0"],
        netlist.find("w") == "y",
    ]
    result("netlist_reader", all(checks), f"checks {[index for index, check in enumerate(checks) if not check]} failed")
except scanlib.InputError as error:
    result("netlist_reader", False, str(error))
finally:
    os.unlink(handle.name)

with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
    handle.write("module top (a);\n  input a;\n  BUFx2_ASAP7_75t_R u1 (.A(a) .Y(b));\nendmodule\n")
try:
    scanlib.Netlist(handle.name)
    result("netlist_reader_errors", False, "a missing comma was accepted")
except scanlib.InputError:
    result("netlist_reader_errors", True)
finally:
    os.unlink(handle.name)

sys.exit(1 if failed else 0)
