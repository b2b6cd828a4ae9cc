import hashlib
import os
import re
import sys

DEFINE = re.compile(rb"\s*((override|export)\s+)*define\b")
ENDEF = re.compile(rb"\s*endef\b")


# Comment and blank lines of a makefile set nothing, so they stay out of its hash. Lines of a define and lines
# joined by a backslash are kept.
def makefile_settings(data):
    kept = []
    continued = False
    defines = 0
    for line in data.split(b"\n"):
        body = line.rstrip(b"\r")
        if not continued:
            if DEFINE.match(body):
                defines += 1
            elif defines and ENDEF.match(body):
                defines -= 1
        drop = not continued and not defines and (not body.strip() or
                                                  (body.startswith(b"#") and not body.endswith(b"\\")))
        if not drop:
            kept.append(line)
        continued = body.endswith(b"\\")
    return b"\n".join(kept)


def file_digest(path):
    try:
        with open(path, "rb") as file:
            data = file.read()
    except OSError:
        return None
    if path.endswith(".mk"):
        data = makefile_settings(data)
    return hashlib.sha256(data).hexdigest()


def main(arguments):
    stamp = arguments[0]
    entries = []
    missing = []
    words = iter(arguments[1:])
    for word in words:
        if word == "--value":
            name, _, value = next(words).partition("=")
            entries.append((hashlib.sha256(value.encode()).hexdigest(), f"$({name})"))
        else:
            digest = file_digest(word)
            if digest is None:
                missing.append(word)
            entries.append((digest or "missing", word))
    text = "".join(f"{digest}  {name}\n" for digest, name in entries)

    try:
        with open(stamp) as file:
            old = file.read()
    except OSError:
        old = None

    # The stamp is written only when its inputs changed, so its date is that of the last change.
    if text != old:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        part = f"{stamp}.{os.getpid()}"
        with open(part, "w") as file:
            file.write(text)
        os.replace(part, stamp)
        if old is not None:
            before = dict(reversed(line.split("  ", 1)) for line in old.splitlines() if "  " in line)
            names = {name for _, name in entries}
            changed = [name for digest, name in entries if before.get(name) != digest]
            changed += [name for name in before if name not in names]
            print(f"{stamp}: {' '.join(changed)} changed", file=sys.stderr)

    # a missing input is given back as a prerequisite, so that make stops on it as before
    print(" ".join([stamp] + missing))


if __name__ == "__main__":
    main(sys.argv[1:])
