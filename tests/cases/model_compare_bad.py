"""Bad copies of the model check's figure files.

Run with: python3 tests/cases/model_compare_bad.py FIGURES CASES
Each case is a folder of figure files with one fault: a line that cannot be
read, a missing model file, and a model without one of the block's figures.
"""

import os
import shutil
import sys


# figure files only, since the cases folder lies inside the figures folder
def copy_figures(source, target):
    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for name in os.listdir(source):
        if name.endswith(".txt"):
            shutil.copy(os.path.join(source, name), target)


def rewrite(path, change):
    with open(path) as handle:
        lines = handle.read().splitlines()
    with open(path, "w") as handle:
        handle.write("\n".join(change(lines)) + "\n")


def garble(lines):
    index = next(i for i, line in enumerate(lines) if line.startswith("figure "))
    return lines[:index] + [lines[index].replace("figure ", "figure: ", 1)] + lines[index + 1:]


def drop_figure(lines):
    index = next(i for i, line in enumerate(lines) if line.startswith("figure "))
    kept = lines[:index] + lines[index + 1:]
    count = int(kept[-1].split()[1])
    return kept[:-1] + [f"end {count - 1}"]


def main():
    figures, cases = sys.argv[1:3]
    model = os.path.join(figures, "model_slow.txt")
    if not os.path.isfile(model):
        print(f"model_compare_bad: ERROR {model} is missing, run make model-check first", file=sys.stderr)
        return 2
    for name in ("unreadable", "no_model", "lacking"):
        copy_figures(figures, os.path.join(cases, name))
    rewrite(os.path.join(cases, "unreadable", "block_signoff_slow.txt"), garble)
    os.remove(os.path.join(cases, "no_model", "model_fast.txt"))
    rewrite(os.path.join(cases, "lacking", "model_slow.txt"), drop_figure)
    print("model_compare_bad: unreadable, no_model and lacking written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
