import argparse
import re


class Group:
    def __init__(self, head, items):
        self.head = head
        self.items = items


def parse(text, start=0):
    items, buffer, index = [], "", start
    while index < len(text):
        char = text[index]
        if text.startswith("/*", index):
            end = text.index("*/", index) + 2
            items.append(text[index:end])
            index = end
            continue
        if char == '"':
            end = text.index('"', index + 1) + 1
            buffer += text[index:end]
            index = end
            continue
        if char == "{":
            body, index = parse(text, index + 1)
            items.append(Group(buffer.strip(), body))
            buffer = ""
            continue
        if char == "}":
            return items, index + 1
        if char == ";":
            items.append(buffer.strip() + ";")
            buffer = ""
        else:
            buffer += char
        index += 1
    return items, index


def write(items, depth=0):
    lines = []
    for item in items:
        if isinstance(item, Group):
            lines.append("  " * depth + item.head + " {")
            lines += write(item.items, depth + 1)
            lines.append("  " * depth + "}")
        else:
            lines.append("  " * depth + item)
    return lines


def groups(items, kind):
    return [item for item in items if isinstance(item, Group) and item.head.startswith(kind)]


def text_of(item):
    return "\n".join(write([item]))


def rename(item, names):
    def swap(text):
        return re.sub(r"\b(template_\d+)\b", lambda match: names.get(match.group(1), match.group(1)), text)

    if isinstance(item, Group):
        return Group(swap(item.head), [rename(inner, names) for inner in item.items])
    return swap(item)


def pins(items):
    """Pins by name, inside buses too."""
    found = {}
    for item in items:
        if isinstance(item, Group) and item.head.startswith("pin("):
            found[item.head] = item
        elif isinstance(item, Group) and item.head.startswith("bus("):
            found.update(pins(item.items))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    libraries = []
    for path in args.views:
        items, _ = parse(open(path).read())
        libraries.append(groups(items, "library")[0])

    # one table template for each distinct shape, named anew
    templates, names = {}, []
    for library in libraries:
        own = {}
        for template in groups(library.items, "lu_table_template"):
            old = re.search(r"\((\w+)\)", template.head).group(1)
            shape = text_of(Group("", template.items))
            if shape not in templates:
                templates[shape] = (f"template_{len(templates) + 1}", template.items)
            own[old] = templates[shape][0]
        names.append(own)

    # timing groups of every mode on each pin, each once
    cells = [rename(groups(library.items, "cell")[0], own) for library, own in zip(libraries, names)]
    merged = [pins(cell.items) for cell in cells]
    for head, pin in merged[0].items():
        kept = [item for item in pin.items if not (isinstance(item, Group) and item.head.startswith("timing"))]

        # each mode's view marks only the clocks of that mode
        if any("clock : true;" in view[head].items for view in merged) and "clock : true;" not in kept:
            kept.insert(0, "clock : true;")
        seen = set()
        for view in merged:
            for timing in groups(view[head].items, "timing"):
                if text_of(timing) not in seen:
                    seen.add(text_of(timing))
                    kept.append(timing)
        pin.items[:] = kept

    library = libraries[0]
    library.head = f"library ({args.name})"
    items = []
    for item in library.items:
        if isinstance(item, Group) and item.head.startswith("lu_table_template"):
            items += [Group(f"lu_table_template({name})", body) for name, body in templates.values()]
            templates = {}
        elif isinstance(item, Group) and item.head.startswith("cell"):
            items.append(cells[0])
        else:
            items.append(item)
    library.items = items
    with open(args.output, "w") as file:
        file.write("\n".join(write([library])) + "\n")


if __name__ == "__main__":
    main()
