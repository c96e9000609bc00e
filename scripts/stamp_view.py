import argparse
import os
import shutil
import subprocess
import sys
import tempfile

# Comment opening and closing of each format. A reST comment must be
# followed by a blank line.
COMMENTS = {
    ".lef": ("# ", ""),
    ".sdc": ("# ", ""),
    ".txt": ("# ", ""),
    ".v": ("// ", ""),
    ".spef": ("// ", ""),
    ".lib": ("/* ", " */"),
    ".rst": (".. ", "\n"),
}
MARK = "frd hand-off view, written at commit "


def checkout_commit():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True,
                            capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], check=True,
                             capture_output=True, text=True).stdout.strip()
    return commit + ("-dirty" if changes else "")


def main():
    parser = argparse.ArgumentParser(description="Put the checkout's commit and the layout stage into the first line of a view.")
    parser.add_argument("view")
    parser.add_argument("--stage", required=True, help="flow stage that the view was written from")
    parser.add_argument("--database", required=True, help="that stage's database")
    args = parser.parse_args()

    extension = os.path.splitext(args.view)[1]
    if extension not in COMMENTS:
        sys.exit(f"stamp: no comment form for {args.view}")
    if not os.path.isfile(args.database):
        sys.exit(f"stamp: no database {args.database}")
    opening, closing = COMMENTS[extension]
    line = f"{opening}{MARK}{checkout_commit()} from stage {args.stage} ({args.database}){closing}\n"

    # A view that already carries a stamp gets the new one in its place, so
    # that a second run never stacks them.
    directory = os.path.dirname(os.path.abspath(args.view))
    with open(args.view, "rb") as source, tempfile.NamedTemporaryFile("wb", dir=directory, delete=False) as target:
        first = source.readline()
        target.write(line.encode())
        if not first.decode(errors="replace").startswith(opening + MARK):
            target.write(first)
        elif closing.endswith("\n"):
            source.readline()
        shutil.copyfileobj(source, target, 1 << 24)
    shutil.copymode(args.view, target.name)
    os.replace(target.name, args.view)
    print(f"stamp: {args.view}: {line.strip()}")


if __name__ == "__main__":
    main()
