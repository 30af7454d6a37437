# ============================================================================
# svwriter.py  SystemVerilog text for generated packages
# ============================================================================

RULE = "// " + "=" * 76


def banner(name, description):
    return f"{RULE}\n// {name}  {description}\n{RULE}\n"


def section(title):
    return "  // " + "-" * 64 + " " + title


def pattern(values, indent, width, top=False):
    if not isinstance(values[0], list):
        return "'{" + ", ".join(f"{v:>{width}}" for v in values) + "}"
    if not isinstance(values[0][0], list) and not top:
        return "'{" + ", ".join(pattern(v, 0, width) for v in values) + "}"
    pad = " " * (indent + 2)
    inner = (",\n" + pad).join(pattern(v, indent + 2, width) for v in values)
    return "'{\n" + pad + inner + "\n" + " " * indent + "}"


def localparam(kind, name, dimensions, values, width=0):
    sizes = "".join(f"[{d}]" for d in dimensions)
    if not dimensions:
        return f"  localparam {kind} {name} = {values};"
    return f"  localparam {kind} {name} {sizes} = {pattern(values, 2, width, True)};"
