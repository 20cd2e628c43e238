import sys
import traceback
from pathlib import Path

MODEL = Path(__file__).resolve().parents[2] / "model"
if str(MODEL) not in sys.path:
    sys.path.insert(0, str(MODEL))


def run_tests(namespace):
    """Runs every test_ function of a module; returns the number that failed."""
    failed = 0
    tests = [(name, f) for name, f in namespace.items() if name.startswith("test_") and callable(f)]
    for name, function in tests:
        try:
            function()
            print(f"pass {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    return failed


def main(namespace):
    failed = run_tests(namespace)
    print(f"{len([n for n in namespace if n.startswith('test_')]) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
