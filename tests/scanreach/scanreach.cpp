// -----------------------------------------------------------------------------
// scanreach.cpp : random-pattern scan fault simulation of a netlist
// -----------------------------------------------------------------------------
//
// Measures what random scan loads and one capture per clock reach on a flat
// gate-level netlist, without an ATPG tool:
//
//   - the functional enable (the enable pin) of every integrated clock gate
//     stuck at 0 and at 1, each detected or not,
//   - a random sample of single stuck-at faults on the input and output pins
//     of the standard cells, with the detected share and its 95% Wilson
//     interval, and with --whole the same figure over every such fault.
//     The share is a random-pattern figure: a fault that random patterns
//     miss may still be testable by a directed pattern.
//
// Cell functions come from the Liberty files: 'function' of each output pin,
// 'ff' groups (next_state, clocked_on, clear, preset) for flip-flops. A cell
// with 'clock_gating_integrated_cell : latch_posedge_precontrol' is a
// clock gate whose latch is transparent while the clock is low and holds
// (enable | test enable), and whose output pulses with the clock while the
// latch holds 1; that behaviour is written here, not read. Cells of the
// macro Liberty files are black boxes. A cell without output pins (fill,
// decap, antenna) has no logic. Any other cell, a latch, a state table, a
// cell missing from every Liberty file, an undriven or multiply driven net,
// a combinational loop, a clock net that reaches a data pin, a flip-flop
// clocked by logic, a broken or forked scan chain, an empty fault list or an
// exemption that names no fault stops the run with a FAIL line.
//
// Test sequence of one pattern
//   1. Scan load: every flip-flop on a chain (traced from each scan input
//      port through scan data pins, buffers and inverters to its scan output
//      port) takes a random value, as a full shift of random data would
//      leave it. The shift itself is taken as ideal: a fault does not change
//      the loaded values. A flip-flop on no chain whose next state is a
//      constant in shift (the --hold ports with the --shift port high, the
//      rest unknown), and whose clock pulses there, holds that constant;
//      every other one takes a random value.
//   2. Capture, one cycle per clock in the order of --clock: primary inputs
//      random, except the ports held by --hold (test_mode 1, scan_en 0,
//      resets inactive); outputs strobed before the clock pulses; then that
//      clock alone pulses once, and every flip-flop behind it captures,
//      where every clock gate on its way is open. Flip-flops of the other
//      clocks keep their value. The next clock's cycle starts from the new
//      state with the same inputs. One clock per cycle follows the test
//      program's rule that the clocks never pulse in the same tester cycle.
//      A flip-flop behind an odd count of clock inverters is clocked on the
//      falling edge: it captures at the end of the pulse, from the values
//      that the rising-edge flip-flops' new state gives, so a pattern runs
//      each cycle in two steps. A clock gate behind an inverter, whose latch
//      would take its enable in the high phase, stops the run.
//   3. Unload: every chained flip-flop is observed; one whose Q pin is
//      stuck unloads the stuck value.
// Black-box outputs (SRAM read data) take random values per pattern, the
// same in the good and the faulty machine; black-box inputs are not
// observed, because one capture gives no read back. Flip-flops on no chain
// are neither loaded nor observed and take random values like black-box
// outputs. An asynchronous clear or preset that is active forces the
// flip-flop during the whole cycle, so a fault that holds a reset clears its
// flip-flops before the capture edge.
// A fault is detected when an output strobe or an unloaded flip-flop
// differs between the good and the faulty machine in any pattern.
//
// Faults that capture misses are sorted into three classes: seen by a
// shift cycle (the same sequence with the --shift port held high, as the
// chain flush test would see them), never excited (the site held the stuck
// value in every capture, or a clock pin never pulsed), unobservable (no path
// of data logic from the site to an output, a chained flip-flop or a clock
// gate, such as logic that feeds only SRAM inputs), and other (excited and
// observable but not propagated by these patterns, or redundant).
//
// Fault list: every connected input and output pin of every standard cell
// that has logic (clock buffers, clock gates, flip-flops and tie cells
// included), at 0 and at 1, without collapsing. Black-box pins are left
// out. A stuck clock pin stops the clock's edge below it.
//
// Simulation is bit-parallel, 64 patterns a word, levelized, with an
// event-driven faulty machine per fault over the good machine of each word,
// and fault dropping. Faults are split over --threads threads. The
// patterns and the sample depend only on --seed and the names in the
// netlist, so a run repeats exactly.
//
// Exit status 0 with a line SCANREACH PASS when the bar holds, 1 with a line
// SCANREACH FAIL otherwise, or when the run cannot be made. The bar: every
// enable fault detected, but those named by --exempt or --exempt-file, and
// with --min-share the sample's lower 95% bound at least that share.

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cctype>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>
#include <fnmatch.h>

typedef uint64_t Word;
static const Word ALL = ~Word(0);

[[noreturn]] static void fail(const std::string &message)
{
    throw std::runtime_error(message);
}

// =============================================================================
// Random numbers
// =============================================================================

static Word splitmix(Word &state)
{
    Word z = (state += 0x9E3779B97F4A7C15ULL);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
    return z ^ (z >> 31);
}

// One stream per purpose and index, so that a value does not depend on the
// order in which the others are drawn
static Word draw(Word seed, Word stream, Word index, Word block)
{
    Word state = seed * 0x2545F4914F6CDD1DULL ^ stream * 0x9E3779B97F4A7C15ULL;
    state ^= splitmix(state) + index * 0xD1B54A32D192ED03ULL;
    state ^= splitmix(state) + block * 0x8CB92BA72F3D8DD7ULL;
    return splitmix(state);
}

enum Stream { STREAM_STATE = 1, STREAM_INPUT, STREAM_MACRO, STREAM_SAMPLE };

// Random values are keyed by name, so that an edit elsewhere in the
// netlist leaves every other value as it was
static Word name_key(const std::string &name)
{
    Word h = 0xCBF29CE484222325ULL;
    for (unsigned char c : name) h = (h ^ c) * 0x100000001B3ULL;
    return h;
}

// =============================================================================
// Boolean functions
// =============================================================================

enum Op : uint8_t { OP_ZERO, OP_ONE, OP_NOT, OP_AND, OP_OR, OP_XOR };

struct Instr {
    Op       op;
    uint16_t a;
    uint16_t b;
};

// Operands below 'inputs' are pins, the rest earlier results. An empty
// program with result r returns operand r.
struct Program {
    int                inputs = 0;
    std::vector<Instr> code;
    int                result = 0;

    Word run(const Word *in) const
    {
        Word reg[96];
        for (int i = 0; i < inputs; i++) reg[i] = in[i];
        int next = inputs;
        for (const Instr &instr : code) {
            Word value = 0;
            switch (instr.op) {
            case OP_ZERO: value = 0; break;
            case OP_ONE:  value = ALL; break;
            case OP_NOT:  value = ~reg[instr.a]; break;
            case OP_AND:  value = reg[instr.a] & reg[instr.b]; break;
            case OP_OR:   value = reg[instr.a] | reg[instr.b]; break;
            case OP_XOR:  value = reg[instr.a] ^ reg[instr.b]; break;
            }
            reg[next++] = value;
        }
        return reg[result];
    }
};

// Liberty expression: ! and ' invert, ^ binds before * & and juxtaposition,
// which bind before + and |.
class ExprParser {
public:
    ExprParser(const std::string &text, const std::function<int(const std::string &)> &pin, int inputs)
        : text_(text), pin_(pin)
    {
        program_.inputs = inputs;
    }

    Program parse()
    {
        int result = parse_level(0);
        skip();
        if (pos_ != text_.size()) fail("cannot read function \"" + text_ + "\"");
        program_.result = result;
        if (program_.inputs + program_.code.size() > 96) fail("function too long: \"" + text_ + "\"");
        return program_;
    }

private:
    const std::string &text_;
    std::function<int(const std::string &)> pin_;
    Program program_;
    size_t pos_ = 0;

    int emit(Op op, int a = 0, int b = 0)
    {
        program_.code.push_back({op, uint16_t(a), uint16_t(b)});
        return program_.inputs + int(program_.code.size()) - 1;
    }
    void skip()
    {
        while (pos_ < text_.size() && std::isspace((unsigned char)text_[pos_])) pos_++;
    }
    bool starts_primary()
    {
        skip();
        if (pos_ >= text_.size()) return false;
        char c = text_[pos_];
        return c == '(' || c == '!' || std::isalnum((unsigned char)c) || c == '_';
    }
    // One precedence level and the levels below it: + and | (0), * and &
    // and juxtaposition (1), ^ (2)
    int parse_level(int level)
    {
        static const char *const symbols[] = {"+|", "*&", "^"};
        static const Op ops[] = {OP_OR, OP_AND, OP_XOR};
        if (level == 3) return parse_unary();
        int left = parse_level(level + 1);
        for (;;) {
            skip();
            bool symbol = pos_ < text_.size() && std::strchr(symbols[level], text_[pos_]);
            if (!symbol && !(level == 1 && starts_primary())) return left;
            if (symbol) pos_++;
            left = emit(ops[level], left, parse_level(level + 1));
        }
    }
    int parse_unary()
    {
        skip();
        int value;
        if (pos_ < text_.size() && text_[pos_] == '!') {
            pos_++;
            value = emit(OP_NOT, parse_unary());
        }
        else value = parse_primary();
        for (;;) {
            skip();
            if (pos_ < text_.size() && text_[pos_] == '\'') {
                pos_++;
                value = emit(OP_NOT, value);
            }
            else return value;
        }
    }
    int parse_primary()
    {
        skip();
        if (pos_ >= text_.size()) fail("function ends early: \"" + text_ + "\"");
        char c = text_[pos_];
        if (c == '(') {
            pos_++;
            int value = parse_level(0);
            skip();
            if (pos_ >= text_.size() || text_[pos_] != ')') fail("unbalanced function \"" + text_ + "\"");
            pos_++;
            return value;
        }
        size_t start = pos_;
        while (pos_ < text_.size() && (std::isalnum((unsigned char)text_[pos_]) || text_[pos_] == '_')) pos_++;
        std::string name = text_.substr(start, pos_ - start);
        if (name.empty()) fail("cannot read function \"" + text_ + "\"");
        if (name == "0") return emit(OP_ZERO);
        if (name == "1") return emit(OP_ONE);
        int index = pin_(name);
        if (index < 0) fail("function \"" + text_ + "\" names " + name + ", which is no input pin");
        return index;
    }
};

// =============================================================================
// Liberty
// =============================================================================

struct Group {
    std::string type;
    std::vector<std::string> args;
    std::vector<std::pair<std::string, std::string>> attrs;
    std::vector<Group> groups;

    const std::string *attr(const std::string &name) const
    {
        for (const auto &a : attrs)
            if (a.first == name) return &a.second;
        return nullptr;
    }
};

// Text of a file, with its read position and line
class TextReader {
protected:
    std::string path_;
    std::string text_;
    size_t pos_ = 0;
    int line_ = 1;

    TextReader(const std::string &path, const std::string &what) : path_(path)
    {
        std::ifstream in(path, std::ios::binary);
        if (!in) fail("cannot read " + what + " " + path);
        std::stringstream buffer;
        buffer << in.rdbuf();
        text_ = buffer.str();
        if (text_.empty()) fail("empty " + what + " " + path);
    }

    [[noreturn]] void error(const std::string &what)
    {
        fail(path_ + ":" + std::to_string(line_) + ": " + what);
    }

    bool at(const char *s) const { return text_.compare(pos_, std::strlen(s), s) == 0; }

    void skip_space(bool backslash)
    {
        while (pos_ < text_.size() && (std::isspace((unsigned char)text_[pos_]) || (backslash && text_[pos_] == '\\'))) {
            if (text_[pos_] == '\n') line_++;
            pos_++;
        }
    }

    // A span from open to close, such as a comment
    bool skip_span(const char *open, const char *close)
    {
        if (!at(open)) return false;
        size_t end = text_.find(close, pos_ + std::strlen(open));
        if (end == std::string::npos) error(std::string("'") + open + "' not closed");
        line_ += int(std::count(text_.begin() + pos_, text_.begin() + end, '\n'));
        pos_ = end + std::strlen(close);
        return true;
    }

    bool skip_line_comment()
    {
        if (!at("//")) return false;
        while (pos_ < text_.size() && text_[pos_] != '\n') pos_++;
        return true;
    }
};

class LibertyReader : TextReader {
public:
    explicit LibertyReader(const std::string &path) : TextReader(path, "Liberty") {}

    Group read()
    {
        next();
        Group root;
        if (!statement(root) || root.groups.empty() || root.groups[0].type != "library")
            fail(path_ + ": no library group");
        return std::move(root.groups[0]);
    }

private:
    std::string token_;
    int kind_ = 0;   // 0 end, 1 word, 2 string, 3 symbol

    void next()
    {
        for (;;) {
            skip_space(true);
            if (skip_span("/*", "*/") || skip_line_comment()) continue;
            break;
        }
        if (pos_ >= text_.size()) {
            kind_ = 0;
            token_.clear();
            return;
        }
        char c = text_[pos_];
        if (c == '"') {
            size_t end = pos_ + 1;
            while (end < text_.size() && text_[end] != '"') {
                if (text_[end] == '\\') end++;
                end++;
            }
            token_.clear();
            for (size_t i = pos_ + 1; i < end && i < text_.size(); i++) {
                if (text_[i] == '\\' && i + 1 < end && text_[i + 1] == '\n') {
                    i++;
                    continue;
                }
                if (text_[i] == '\n') line_++;
                token_ += text_[i];
            }
            pos_ = end + 1;
            kind_ = 2;
            return;
        }
        if (std::strchr("{}();:,", c)) {
            token_ = std::string(1, c);
            pos_++;
            kind_ = 3;
            return;
        }
        size_t start = pos_;
        while (pos_ < text_.size() && !std::isspace((unsigned char)text_[pos_]) && !std::strchr("{}();:,\"", text_[pos_]))
            pos_++;
        token_ = text_.substr(start, pos_ - start);
        kind_ = 1;
    }

    bool is(const char *symbol) const { return kind_ == 3 && token_ == symbol; }

    // One statement into parent; false at '}' or the end
    bool statement(Group &parent)
    {
        if (kind_ == 0 || is("}")) return false;
        if (kind_ == 3) error("unexpected '" + token_ + "'");
        std::string name = token_;
        next();
        if (is(":")) {
            next();
            // the value runs to ';' or to the end of its line
            std::string value;
            int line = line_;
            while (kind_ != 0 && !is(";") && !is("}") && line_ == line) {
                if (!value.empty()) value += ' ';
                value += token_;
                next();
            }
            if (is(";")) next();
            parent.attrs.push_back({name, value});
            return true;
        }
        if (is("(")) {
            std::vector<std::string> args;
            next();
            std::string current;
            while (kind_ != 0 && !is(")")) {
                if (is(",")) {
                    args.push_back(current);
                    current.clear();
                }
                else {
                    if (!current.empty()) current += ' ';
                    current += token_;
                }
                next();
            }
            if (!current.empty() || !args.empty()) args.push_back(current);
            if (kind_ == 0) error("')' missing");
            next();
            if (is("{")) {
                Group group;
                group.type = name;
                group.args = args;
                next();
                while (statement(group)) {}
                if (!is("}")) error("'}' missing in group " + name);
                next();
                parent.groups.push_back(std::move(group));
                return true;
            }
            if (is(";")) next();
            std::string joined;
            for (size_t i = 0; i < args.size(); i++) joined += (i ? "," : "") + args[i];
            parent.attrs.push_back({name, joined});
            return true;
        }
        if (is(";")) {
            next();
            return true;
        }
        error("cannot read statement '" + name + "'");
    }
};

// =============================================================================
// Cell kinds
// =============================================================================

enum Kind { KIND_NONE, KIND_COMB, KIND_FLOP, KIND_GATE, KIND_MACRO };

struct CellType {
    std::string name;
    Kind kind = KIND_NONE;
    std::string unsupported;           // why the cell cannot be simulated
    std::vector<std::string> inputs;   // logic pins in order
    std::vector<std::string> outputs;
    std::map<std::string, int> input_index;
    std::map<std::string, int> output_index;
    std::map<std::string, char> macro_dir;   // black box: pin or bus -> i/o
    std::vector<Program> functions;          // per output (comb)
    // flip-flop
    Program next_state;
    bool has_clear = false, has_preset = false;
    Program clear, preset;
    int clock_pin = -1;
    std::vector<bool> output_inverted;       // IQN
    // clock gate
    int gate_enable = -1, gate_test = -1, gate_clock = -1;
    // one-input identity or inversion (buffer, inverter, delay)
    int follower = -1;                        // -1 none, 0 buffer, 1 inverter
};

static std::string unquote(const std::string &s)
{
    std::string t = s;
    while (!t.empty() && std::isspace((unsigned char)t.back())) t.pop_back();
    size_t b = 0;
    while (b < t.size() && std::isspace((unsigned char)t[b])) b++;
    t = t.substr(b);
    if (t.size() >= 2 && t.front() == '"' && t.back() == '"') t = t.substr(1, t.size() - 2);
    return t;
}

static void read_cell(const Group &cell, bool macro, CellType &type);

// Every cell of a Liberty file. A cell that cannot be read is kept with the
// reason, and fails only where the netlist uses it.
static void read_cells(const std::string &path, bool macro, std::map<std::string, CellType> &cells)
{
    Group library = LibertyReader(path).read();
    for (const Group &cell : library.groups) {
        if (cell.type != "cell" || cell.args.empty()) continue;
        CellType type;
        type.name = unquote(cell.args[0]);
        try {
            read_cell(cell, macro, type);
        }
        catch (const std::exception &e) {
            type.unsupported = e.what();
        }
        cells[type.name] = std::move(type);
    }
}

static void read_cell(const Group &cell, bool macro, CellType &type)
{
    {
        if (macro) {
            type.kind = KIND_MACRO;
            for (const Group &pin : cell.groups) {
                if ((pin.type != "pin" && pin.type != "bus") || pin.args.empty()) continue;
                const std::string *dir = pin.attr("direction");
                if (!dir) continue;
                std::string d = unquote(*dir);
                type.macro_dir[unquote(pin.args[0])] = d == "output" ? 'o' : d == "input" ? 'i' : 'b';
            }
            return;
        }

        const Group *ff = nullptr;
        bool latch = false, table = false;
        for (const Group &g : cell.groups) {
            if (g.type == "ff") ff = &g;
            if (g.type == "latch" || g.type == "ff_bank" || g.type == "latch_bank") latch = true;
            if (g.type == "statetable") table = true;
        }
        const std::string *icg = cell.attr("clock_gating_integrated_cell");

        std::vector<const Group *> out_pins;
        for (const Group &pin : cell.groups) {
            if (pin.type == "bus" || pin.type == "bundle") type.unsupported = "bus pins";
            if (pin.type != "pin" || pin.args.empty()) continue;
            const std::string *dir = pin.attr("direction");
            if (!dir) continue;
            std::string d = unquote(*dir);
            std::string name = unquote(pin.args[0]);
            if (d == "input") {
                type.input_index[name] = int(type.inputs.size());
                type.inputs.push_back(name);
            }
            else if (d == "output") {
                type.output_index[name] = int(type.outputs.size());
                type.outputs.push_back(name);
                out_pins.push_back(&pin);
            }
            else if (d == "inout") type.unsupported = "inout pin " + name;
        }
        auto pin_of = [&](const std::string &name) {
            auto it = type.input_index.find(name);
            return it == type.input_index.end() ? -1 : it->second;
        };
        int inputs = int(type.inputs.size());

        if (type.outputs.empty()) {
            type.kind = KIND_NONE;
        }
        else if (icg) {
            if (unquote(*icg) != "latch_posedge_precontrol") {
                type.unsupported = "clock gate of style " + unquote(*icg);
            }
            type.kind = KIND_GATE;
            for (const Group &pin : cell.groups) {
                if (pin.type != "pin" || pin.args.empty()) continue;
                std::string name = unquote(pin.args[0]);
                auto truth = [&](const char *a) {
                    const std::string *v = pin.attr(a);
                    return v && unquote(*v) == "true";
                };
                if (truth("clock_gate_enable_pin")) type.gate_enable = pin_of(name);
                if (truth("clock_gate_test_pin")) type.gate_test = pin_of(name);
                if (truth("clock_gate_clock_pin")) type.gate_clock = pin_of(name);
            }
            if (type.gate_enable < 0 || type.gate_clock < 0 || type.outputs.size() != 1)
                type.unsupported = "clock gate without enable, clock or single output";
        }
        else if (ff) {
            type.kind = KIND_FLOP;
            if (latch) type.unsupported = "latch";
            std::string iq = ff->args.size() > 0 ? unquote(ff->args[0]) : "";
            std::string iqn = ff->args.size() > 1 ? unquote(ff->args[1]) : "";
            const std::string *ns = ff->attr("next_state");
            const std::string *clk = ff->attr("clocked_on");
            if (!ns || !clk) {
                type.unsupported = "flip-flop without next_state or clocked_on";
            }
            else {
                type.next_state = ExprParser(unquote(*ns), pin_of, inputs).parse();
                type.clock_pin = pin_of(unquote(*clk));
                if (type.clock_pin < 0) type.unsupported = "clocked_on is no single input pin";
                if (const std::string *c = ff->attr("clear")) {
                    type.has_clear = true;
                    type.clear = ExprParser(unquote(*c), pin_of, inputs).parse();
                }
                if (const std::string *p = ff->attr("preset")) {
                    type.has_preset = true;
                    type.preset = ExprParser(unquote(*p), pin_of, inputs).parse();
                }
                if (type.has_clear && type.has_preset) type.unsupported = "clear and preset together";
                if (ff->attr("clocked_on_also")) type.unsupported = "two clock edges";
            }
            for (const Group *pin : out_pins) {
                const std::string *f = pin->attr("function");
                std::string v = f ? unquote(*f) : "";
                if (v == iq) type.output_inverted.push_back(false);
                else if (v == iqn && !iqn.empty()) type.output_inverted.push_back(true);
                else {
                    type.output_inverted.push_back(false);
                    type.unsupported = "flip-flop output " + unquote(pin->args[0]) + " is not its state";
                }
            }
        }
        else {
            type.kind = KIND_COMB;
            if (latch) type.unsupported = "latch";
            if (table) type.unsupported = "state table";
            for (const Group *pin : out_pins) {
                const std::string *f = pin->attr("function");
                if (!f) {
                    type.unsupported = "output " + unquote(pin->args[0]) + " has no function";
                    type.functions.push_back(Program());
                    continue;
                }
                type.functions.push_back(ExprParser(unquote(*f), pin_of, inputs).parse());
            }
            if (type.unsupported.empty() && inputs == 1 && type.outputs.size() == 1) {
                Word a = 0xAAAAAAAAAAAAAAAAULL;
                Word y = type.functions[0].run(&a);
                if (y == a) type.follower = 0;
                else if (y == ~a) type.follower = 1;
            }
        }
    }
}

// =============================================================================
// Netlist
// =============================================================================

enum Source { SRC_NONE, SRC_CELL, SRC_INPUT, SRC_CONST0, SRC_CONST1 };

struct Net {
    std::string name;
    Source source = SRC_NONE;
    int driver = -1;         // cell
    int driver_pin = -1;     // output index
    std::vector<std::pair<int, int>> loads;   // cell, input index
    bool output = false;
    bool clock = false;
    int clock_root = -1;     // index into clock list
    bool clock_inverted = false;   // an odd count of inverters from the port
};

struct Inst {
    std::string name;
    const CellType *type = nullptr;
    std::vector<int> in;      // per input pin, -1 unconnected
    std::vector<int> out;     // per output pin
    std::vector<std::pair<std::string, std::vector<int>>> macro_pins;   // black box
    bool clock_cell = false;  // buffer or inverter of a clock tree
    int level = 0;
    int flop = -1;            // index in flop list
    int gate = -1;            // index in gate list
};

class Netlist {
public:
    std::string top;
    std::vector<Net> nets;
    std::vector<Inst> insts;
    std::vector<int> inputs;          // port nets in declaration order
    std::vector<int> outputs;
    struct Port {
        std::string name;
        bool input;
        std::vector<int> bits;   // most significant first
    };
    std::vector<Port> ports;
    std::unordered_map<std::string, int> net_index;

    int net(const std::string &name)
    {
        auto it = net_index.find(name);
        if (it != net_index.end()) return it->second;
        Net n;
        n.name = name;
        nets.push_back(n);
        net_index[name] = int(nets.size()) - 1;
        return int(nets.size()) - 1;
    }
    int find(const std::string &name) const
    {
        auto it = net_index.find(name);
        return it == net_index.end() ? -1 : it->second;
    }
};

class VerilogReader : TextReader {
public:
    VerilogReader(const std::string &path, const std::map<std::string, CellType> &cells, Netlist &netlist)
        : TextReader(path, "netlist"), cells_(cells), nl_(netlist)
    {
    }

    void read()
    {
        next();
        while (kind_ != 0 && !(kind_ == 1 && token_ == "module")) next();
        if (kind_ == 0) fail(path_ + ": no module");
        next();
        nl_.top = token_;
        next();
        if (is("#")) error("parameterized module");
        if (is("(")) {
            next();
            while (!is(")")) {
                if (kind_ == 1 && (token_ == "input" || token_ == "output" || token_ == "inout"))
                    error("ports declared in the module header are not read");
                next();
                if (kind_ == 0) error("port list not closed");
            }
            next();
        }
        expect(";");
        while (!(kind_ == 1 && token_ == "endmodule")) {
            if (kind_ == 0) error("endmodule missing");
            item();
        }
        next();
        while (kind_ != 0) {
            if (kind_ == 1 && token_ == "module") error("a second module: the netlist must be flat");
            next();
        }
    }

private:
    const std::map<std::string, CellType> &cells_;
    Netlist &nl_;
    std::string token_;
    int kind_ = 0;   // 0 end, 1 identifier, 2 number, 3 symbol
    std::unordered_map<std::string, std::pair<int, int>> vectors_;
    int assign_count_ = 0;

    bool is(const char *s) const { return kind_ == 3 && token_ == s; }
    void expect(const char *s)
    {
        if (!is(s)) error(std::string("'") + s + "' expected, found '" + token_ + "'");
        next();
    }

    static bool simple(const std::string &s)
    {
        if (s.empty() || !(std::isalpha((unsigned char)s[0]) || s[0] == '_')) return false;
        for (char c : s)
            if (!(std::isalnum((unsigned char)c) || c == '_' || c == '$')) return false;
        return true;
    }

    void next()
    {
        for (;;) {
            skip_space(false);
            if (skip_line_comment() || skip_span("/*", "*/") || skip_span("(*", "*)")) continue;
            if (at("`")) error("compiler directives are not read");
            break;
        }
        if (pos_ >= text_.size()) {
            kind_ = 0;
            token_.clear();
            return;
        }
        unsigned char c = text_[pos_];
        size_t start = pos_;
        auto take = [&](auto inside, int kind) {
            pos_++;
            while (pos_ < text_.size() && inside((unsigned char)text_[pos_])) pos_++;
            token_ = text_.substr(start, pos_ - start);
            kind_ = kind;
        };
        if (c == '\\') {
            // an escaped name that needs no escape is the plain name
            take([](unsigned char x) { return !std::isspace(x); }, 1);
            if (simple(token_.substr(1))) token_ = token_.substr(1);
        }
        else if (std::isalpha(c) || c == '_') {
            take([](unsigned char x) { return std::isalnum(x) || x == '_' || x == '$'; }, 1);
        }
        else if (std::isdigit(c) || c == '\'') {
            take([](unsigned char x) { return std::isalnum(x) || x == '\'' || x == '_'; }, 2);
        }
        else {
            take([](unsigned char) { return false; }, 3);
        }
    }

    int number()
    {
        if (kind_ != 2) error("number expected");
        int value = std::atoi(token_.c_str());
        next();
        return value;
    }

    std::pair<int, int> range()
    {
        if (!is("[")) return {-1, -1};
        next();
        int msb = number();
        expect(":");
        int lsb = number();
        expect("]");
        return {msb, lsb};
    }

    static std::string bit_name(const std::string &name, int bit)
    {
        return name + "[" + std::to_string(bit) + "]";
    }

    std::vector<int> bits_of(const std::string &name, std::pair<int, int> r)
    {
        std::vector<int> bits;
        if (r.first < 0) {
            bits.push_back(nl_.net(name));
            return bits;
        }
        int step = r.first >= r.second ? -1 : 1;
        for (int b = r.first;; b += step) {
            bits.push_back(nl_.net(bit_name(name, b)));
            if (b == r.second) break;
        }
        return bits;
    }

    // Bits of an expression, most significant first
    std::vector<int> expression()
    {
        std::vector<int> bits;
        if (is("{")) {
            next();
            for (;;) {
                std::vector<int> part = expression();
                bits.insert(bits.end(), part.begin(), part.end());
                if (is(",")) {
                    next();
                    continue;
                }
                expect("}");
                break;
            }
            return bits;
        }
        if (kind_ == 2) {
            std::string t = token_;
            next();
            size_t tick = t.find('\'');
            if (tick == std::string::npos) error("unsized constant " + t);
            int width = std::atoi(t.substr(0, tick).c_str());
            char base = char(std::tolower((unsigned char)t[tick + 1]));
            std::string digits = t.substr(tick + 2);
            digits.erase(std::remove(digits.begin(), digits.end(), '_'), digits.end());
            std::vector<int> value;
            int per = base == 'b' ? 1 : base == 'h' ? 4 : base == 'o' ? 3 : 0;
            if (per == 0) error("constant base of " + t);
            for (char d : digits) {
                int v;
                if (d == 'x' || d == 'z' || d == 'X' || d == 'Z') error("unknown constant " + t);
                v = std::isdigit((unsigned char)d) ? d - '0' : std::tolower((unsigned char)d) - 'a' + 10;
                for (int i = per - 1; i >= 0; i--) value.push_back((v >> i) & 1);
            }
            while (int(value.size()) < width) value.insert(value.begin(), 0);
            value.erase(value.begin(), value.end() - width);
            for (int v : value) bits.push_back(nl_.net(v ? "1'b1" : "1'b0"));
            return bits;
        }
        if (kind_ != 1) error("net expected, found '" + token_ + "'");
        std::string name = token_;
        next();
        if (is("[")) {
            next();
            int a = number();
            if (is(":")) {
                next();
                int b = number();
                expect("]");
                return bits_of(name, {a, b});
            }
            expect("]");
            bits.push_back(nl_.net(bit_name(name, a)));
            return bits;
        }
        auto v = vectors_.find(name);
        if (v != vectors_.end()) return bits_of(name, v->second);
        bits.push_back(nl_.net(name));
        return bits;
    }

    void item()
    {
        if (kind_ != 1) error("unexpected '" + token_ + "'");
        std::string word = token_;
        if (word == "input" || word == "output" || word == "inout" || word == "wire") {
            next();
            if (kind_ == 1 && (token_ == "wire" || token_ == "logic")) next();
            std::pair<int, int> r = range();
            for (;;) {
                if (kind_ != 1) error("name expected");
                std::string name = token_;
                next();
                if (r.first >= 0) vectors_[name] = r;
                if (word == "inout") error("inout port " + name);
                if (word != "wire") {
                    nl_.ports.push_back({name, word == "input", bits_of(name, r)});
                    for (int n : nl_.ports.back().bits) {
                        if (word == "input") {
                            nl_.inputs.push_back(n);
                        }
                        else {
                            nl_.outputs.push_back(n);
                            nl_.nets[n].output = true;
                        }
                    }
                }
                else {
                    bits_of(name, r);
                }
                if (is("=")) error("declaration with assignment");
                if (is(",")) {
                    next();
                    continue;
                }
                expect(";");
                break;
            }
            return;
        }
        if (word == "assign") {
            next();
            std::vector<int> left = expression();
            expect("=");
            std::vector<int> right = expression();
            expect(";");
            if (left.size() != right.size()) error("assign of unequal widths");
            static CellType buffer;
            if (buffer.name.empty()) {
                buffer.name = "assign";
                buffer.kind = KIND_COMB;
                buffer.inputs = {"A"};
                buffer.outputs = {"Y"};
                buffer.input_index["A"] = 0;
                buffer.output_index["Y"] = 0;
                Program p;
                p.inputs = 1;
                p.result = 0;
                buffer.functions.push_back(p);
                buffer.follower = 0;
            }
            for (size_t i = 0; i < left.size(); i++) {
                Inst inst;
                inst.name = "assign_" + std::to_string(assign_count_++);
                inst.type = &buffer;
                inst.in = {right[i]};
                inst.out = {left[i]};
                nl_.insts.push_back(inst);
            }
            return;
        }
        if (word == "supply0" || word == "supply1" || word == "reg" || word == "parameter" || word == "localparam" ||
            word == "always" || word == "initial" || word == "generate" || word == "function" || word == "task")
            error("'" + word + "' is not read in a gate-level netlist");

        // instance
        std::string cell = word;
        next();
        if (is("#")) error("parameterized instance of " + cell);
        if (kind_ != 1) error("instance name expected after " + cell);
        Inst inst;
        inst.name = token_;
        next();
        expect("(");
        auto type = cells_.find(cell);
        if (type == cells_.end()) error("cell " + cell + " (" + inst.name + ") is in no Liberty file");
        inst.type = &type->second;
        if (!inst.type->unsupported.empty())
            error("cell " + cell + " (" + inst.name + ") cannot be simulated: " + inst.type->unsupported);
        inst.in.assign(inst.type->inputs.size(), -1);
        inst.out.assign(inst.type->outputs.size(), -1);
        std::set<std::string> seen;
        while (!is(")")) {
            if (!is(".")) error("positional connection at " + inst.name);
            next();
            std::string pin = token_;
            next();
            expect("(");
            std::vector<int> bits;
            if (!is(")")) bits = expression();
            expect(")");
            if (!seen.insert(pin).second) error(inst.name + ": pin " + pin + " connected twice");
            if (inst.type->kind == KIND_MACRO) {
                if (!inst.type->macro_dir.count(pin)) error(inst.name + ": " + cell + " has no pin " + pin);
                inst.macro_pins.push_back({pin, bits});
            }
            else if (!bits.empty()) {
                if (bits.size() != 1) error(inst.name + ": pin " + pin + " takes " + std::to_string(bits.size()) + " bits");
                auto i = inst.type->input_index.find(pin);
                auto o = inst.type->output_index.find(pin);
                if (i != inst.type->input_index.end()) inst.in[i->second] = bits[0];
                else if (o != inst.type->output_index.end()) inst.out[o->second] = bits[0];
                else if (inst.type->kind != KIND_NONE) error(inst.name + ": " + cell + " has no logic pin " + pin);
            }
            if (is(",")) next();
        }
        next();
        expect(";");
        nl_.insts.push_back(std::move(inst));
    }
};

// =============================================================================
// Design model: drivers, clocks, flip-flops, gates, chains, levels
// =============================================================================

struct Flop {
    int inst;
    int chain = -1;
    int position = -1;
    bool falling = false;    // clocked on the falling edge
    int shift_value = -1;    // on no chain: 0 or 1 as shift leaves it, -1 unknown
};

struct Gate {
    int inst;
    std::vector<int> flops;   // below its output through clock buffers
};

struct Chain {
    int in_port, out_port;                 // nets
    std::vector<int> flops;                // from scan_in
    std::vector<bool> load_invert;         // scan_in to the flop's scan data pin
    std::vector<bool> unload_invert;       // flop's Q to scan_out
};

struct Design {
    Netlist nl;
    std::vector<Flop> flops;
    std::vector<Gate> gates;
    std::vector<Chain> chains;
    std::vector<int> clock_ports;
    std::vector<int> comb;                 // levelized data cells
    int levels = 0;
    std::vector<int> clock_order;          // clock nets, parents first
    std::vector<int> macro_outputs;        // nets
    std::vector<int> random_inputs;        // nets
    std::vector<std::pair<int, Word>> held;
    std::vector<int> unchained_flops;
    std::vector<int> clock_children_start; // per clock net: cells below
    std::vector<bool> clock_falling;       // per --clock: drives a falling-edge flip-flop
    int falling_flops = 0;
    int shift_known_flops = 0;
};

static void build(Design &d, const std::vector<std::string> &clock_names,
                  const std::vector<std::pair<std::string, int>> &holds,
                  const std::string &scan_in, const std::string &scan_out)
{
    Netlist &nl = d.nl;

    // drivers and loads
    for (int n : nl.inputs) {
        nl.nets[n].source = SRC_INPUT;
    }
    int zero = nl.find("1'b0"), one = nl.find("1'b1");
    if (zero >= 0) nl.nets[zero].source = SRC_CONST0;
    if (one >= 0) nl.nets[one].source = SRC_CONST1;
    for (int c = 0; c < int(nl.insts.size()); c++) {
        Inst &inst = nl.insts[c];
        auto drive = [&](int n, int pin) {
            Net &net = nl.nets[n];
            if (net.source != SRC_NONE)
                fail("net " + net.name + " has a second driver, " + inst.name);
            net.source = SRC_CELL;
            net.driver = c;
            net.driver_pin = pin;
        };
        if (inst.type->kind == KIND_MACRO) {
            for (auto &pin : inst.macro_pins) {
                char dir = inst.type->macro_dir.at(pin.first);
                if (dir == 'b') fail(inst.name + ": pin " + pin.first + " is bidirectional");
                for (int n : pin.second) {
                    if (dir == 'o') {
                        drive(n, -1);
                        d.macro_outputs.push_back(n);
                    }
                }
            }
            continue;
        }
        for (size_t o = 0; o < inst.out.size(); o++)
            if (inst.out[o] >= 0) drive(inst.out[o], int(o));
        for (size_t i = 0; i < inst.in.size(); i++) {
            if (inst.in[i] >= 0) nl.nets[inst.in[i]].loads.push_back({c, int(i)});
            else if (inst.type->kind != KIND_NONE && inst.type->kind != KIND_MACRO)
                fail(inst.name + ": input " + inst.type->inputs[i] + " is not connected");
        }
        if (inst.type->kind == KIND_FLOP) {
            inst.flop = int(d.flops.size());
            d.flops.push_back({c});
        }
        if (inst.type->kind == KIND_GATE) {
            inst.gate = int(d.gates.size());
            d.gates.push_back({c, {}});
        }
    }
    for (const Net &net : nl.nets)
        if (net.source == SRC_NONE && (!net.loads.empty() || net.output))
            fail("net " + net.name + " is read but has no driver");

    // held and random inputs
    for (auto &h : holds) {
        int n = nl.find(h.first);
        if (n < 0 || nl.nets[n].source != SRC_INPUT) fail("no input port " + h.first + " to hold");
        d.held.push_back({n, h.second ? ALL : 0});
    }

    // clock trees
    for (size_t k = 0; k < clock_names.size(); k++) {
        int n = nl.find(clock_names[k]);
        if (n < 0 || nl.nets[n].source != SRC_INPUT) fail("no clock input port " + clock_names[k]);
        d.clock_ports.push_back(n);
        nl.nets[n].clock = true;
        nl.nets[n].clock_root = int(k);
        d.clock_order.push_back(n);
    }
    for (size_t q = 0; q < d.clock_order.size(); q++) {
        int n = d.clock_order[q];
        for (auto &load : nl.nets[n].loads) {
            Inst &inst = nl.insts[load.first];
            const CellType &t = *inst.type;
            auto join = [&](int out) {
                if (out < 0) return;
                if (nl.nets[out].clock) fail("clock net " + nl.nets[out].name + " is reached twice");
                nl.nets[out].clock = true;
                nl.nets[out].clock_root = nl.nets[n].clock_root;
                nl.nets[out].clock_inverted = nl.nets[n].clock_inverted ^ (t.kind == KIND_COMB && t.follower == 1);
                d.clock_order.push_back(out);
            };
            if (t.kind == KIND_FLOP && load.second == t.clock_pin) continue;
            if (t.kind == KIND_GATE && load.second == t.gate_clock) {
                if (nl.nets[n].clock_inverted)
                    fail("clock gate " + inst.name + " is behind a clock inverter, which is not modelled");
                join(inst.out[0]);
                continue;
            }
            if (t.kind == KIND_COMB && t.follower >= 0) {
                inst.clock_cell = true;
                join(inst.out[0]);
                continue;
            }
            fail("clock net " + nl.nets[n].name + " reaches data pin " + t.inputs[load.second] + " of " + inst.name);
        }
        if (nl.nets[n].output) fail("clock net " + nl.nets[n].name + " is an output port");
    }
    for (const Inst &inst : nl.insts) {
        if (inst.type->kind == KIND_MACRO) continue;
        const CellType &t = *inst.type;
        int pin = t.kind == KIND_FLOP ? t.clock_pin : t.kind == KIND_GATE ? t.gate_clock : -1;
        if (pin < 0) continue;
        const Net &net = nl.nets[inst.in[pin]];
        if (net.clock) continue;
        bool constant = net.source == SRC_CONST0 || net.source == SRC_CONST1 ||
                        (net.source == SRC_CELL && nl.insts[net.driver].type->kind == KIND_COMB &&
                         nl.insts[net.driver].type->inputs.empty());
        if (!constant) fail(inst.name + ": clock pin on " + net.name + ", which is no clock tree of --clock");
    }
    // clock edge of each flip-flop
    d.clock_falling.assign(clock_names.size(), false);
    for (Flop &f : d.flops) {
        const Inst &inst = nl.insts[f.inst];
        const Net &net = nl.nets[inst.in[inst.type->clock_pin]];
        if (!net.clock || !net.clock_inverted) continue;
        f.falling = true;
        d.clock_falling[net.clock_root] = true;
        d.falling_flops++;
    }
    for (Gate &g : d.gates) {
        std::vector<int> todo = {d.nl.insts[g.inst].out[0]};
        while (!todo.empty()) {
            int n = todo.back();
            todo.pop_back();
            for (auto &load : nl.nets[n].loads) {
                Inst &inst = nl.insts[load.first];
                if (inst.type->kind == KIND_FLOP) g.flops.push_back(inst.flop);
                else if (inst.type->kind == KIND_GATE) continue;   // a gate below keeps its own list
                else if (inst.clock_cell) todo.push_back(inst.out[0]);
            }
        }
    }

    // random inputs
    for (int n : nl.inputs) {
        if (nl.nets[n].clock) continue;
        bool held = false;
        for (auto &h : d.held) held |= h.first == n;
        if (!held) d.random_inputs.push_back(n);
    }

    // levels of the data logic
    std::vector<int> pending(nl.insts.size(), 0);
    std::vector<int> ready;
    for (int c = 0; c < int(nl.insts.size()); c++) {
        Inst &inst = nl.insts[c];
        if (inst.type->kind != KIND_COMB || inst.clock_cell) continue;
        for (int n : inst.in) {
            const Net &net = nl.nets[n];
            if (net.source == SRC_CELL && nl.insts[net.driver].type->kind == KIND_COMB &&
                !nl.insts[net.driver].clock_cell)
                pending[c]++;
        }
        if (pending[c] == 0) ready.push_back(c);
    }
    size_t head = 0;
    while (head < ready.size()) {
        int c = ready[head++];
        Inst &inst = nl.insts[c];
        d.comb.push_back(c);
        d.levels = std::max(d.levels, inst.level + 1);
        for (int n : inst.out) {
            if (n < 0) continue;
            for (auto &load : nl.nets[n].loads) {
                Inst &next = nl.insts[load.first];
                if (next.type->kind != KIND_COMB || next.clock_cell) continue;
                next.level = std::max(next.level, inst.level + 1);
                if (--pending[load.first] == 0) ready.push_back(load.first);
            }
        }
    }
    for (int c = 0; c < int(nl.insts.size()); c++)
        if (pending[c] > 0) fail("combinational loop through " + nl.insts[c].name);
    std::stable_sort(d.comb.begin(), d.comb.end(), [&](int a, int b) { return nl.insts[a].level < nl.insts[b].level; });

    // scan chains
    for (int bit = 0;; bit++) {
        int in = nl.find(scan_in + "[" + std::to_string(bit) + "]");
        int out = nl.find(scan_out + "[" + std::to_string(bit) + "]");
        if (in < 0 && bit == 0) {
            in = nl.find(scan_in);
            out = nl.find(scan_out);
            if (in < 0) break;
        }
        if (in < 0) break;
        if (out < 0 || !nl.nets[out].output) fail("no scan output port for " + nl.nets[in].name);
        Chain chain;
        chain.in_port = in;
        chain.out_port = out;
        int net = in;
        bool invert = false;
        std::set<int> visited;
        for (;;) {
            // search the buffer tree of this net for the next scan data pin
            std::vector<std::pair<int, bool>> todo = {{net, invert}};
            std::vector<std::pair<int, bool>> found;
            bool at_port = false;
            bool port_invert = false;
            while (!todo.empty()) {
                auto [n, inv] = todo.back();
                todo.pop_back();
                if (n == out) {
                    at_port = true;
                    port_invert = inv;
                }
                for (auto &load : nl.nets[n].loads) {
                    Inst &inst = nl.insts[load.first];
                    const CellType &t = *inst.type;
                    if (t.kind == KIND_FLOP) {
                        if (t.inputs[load.second] == "SCD") found.push_back({inst.flop, inv});
                    }
                    else if (t.kind == KIND_COMB && t.follower >= 0 && inst.out[0] >= 0) {
                        todo.push_back({inst.out[0], bool(inv ^ (t.follower == 1))});
                    }
                }
            }
            if (found.size() > 1) fail("scan chain from " + nl.nets[in].name + " forks after " + nl.nets[net].name);
            if (found.empty()) {
                if (!at_port) fail("scan chain from " + nl.nets[in].name + " ends at " + nl.nets[net].name + ", not at " + nl.nets[out].name);
                if (!chain.flops.empty()) chain.unload_invert.back() = port_invert;
                break;
            }
            int f = found[0].first;
            if (!visited.insert(f).second || d.flops[f].chain >= 0)
                fail("scan chain from " + nl.nets[in].name + " meets " + nl.insts[d.flops[f].inst].name + " twice");
            if (at_port) fail("scan chain from " + nl.nets[in].name + " reaches its output before its end");
            d.flops[f].chain = int(d.chains.size());
            d.flops[f].position = int(chain.flops.size());
            chain.flops.push_back(f);
            chain.load_invert.push_back(found[0].second);
            chain.unload_invert.push_back(false);
            const Inst &fi = nl.insts[d.flops[f].inst];
            int q = -1;
            bool qinv = false;
            for (size_t o = 0; o < fi.out.size(); o++)
                if (fi.out[o] >= 0) {
                    q = fi.out[o];
                    qinv = fi.type->output_inverted[o];
                    break;
                }
            if (q < 0) fail("scan chain from " + nl.nets[in].name + " stops at " + fi.name + ", whose output is open");
            net = q;
            invert = qinv;
        }
        d.chains.push_back(std::move(chain));
    }
    // unload: the inversion from each flop to the port is the sum of the
    // inversions after it
    for (Chain &chain : d.chains) {
        bool acc = chain.unload_invert.empty() ? false : chain.unload_invert.back();
        for (int i = int(chain.flops.size()) - 1; i >= 0; i--) {
            chain.unload_invert[i] = acc;
            acc ^= chain.load_invert[i];
        }
        // load_invert so far holds the inversion of the hop into each flop;
        // make it the whole path from scan_in
        bool path = false;
        for (size_t i = 0; i < chain.flops.size(); i++) {
            path ^= chain.load_invert[i];
            chain.load_invert[i] = path;
        }
    }
    for (size_t f = 0; f < d.flops.size(); f++)
        if (d.flops[f].chain < 0) d.unchained_flops.push_back(int(f));
}

// Three-valued value of a function, 2 standing for unknown: the unknown
// inputs take every combination at once, one per bit of a word.
static int ternary(const Program &p, const int *in, size_t count)
{
    static const Word lane[6] = {0xAAAAAAAAAAAAAAAAULL, 0xCCCCCCCCCCCCCCCCULL, 0xF0F0F0F0F0F0F0F0ULL,
                                 0xFF00FF00FF00FF00ULL, 0xFFFF0000FFFF0000ULL, 0xFFFFFFFF00000000ULL};
    Word w[16];
    int unknown = 0;
    for (size_t i = 0; i < count; i++) {
        if (in[i] == 2) {
            if (unknown == 6) return 2;
            w[i] = lane[unknown++];
        }
        else w[i] = in[i] ? ALL : 0;
    }
    Word mask = unknown == 6 ? ALL : (Word(1) << (1 << unknown)) - 1;
    Word r = p.run(w) & mask;
    return r == 0 ? 0 : r == mask ? 1 : 2;
}

// Flip-flops on no chain that shift sets to a constant
// Every other flip-flop, input and black-box output is unknown. A constant
// found feeds the next pass, as it would after one more shift cycle.
static void shift_values(Design &d, const std::vector<std::pair<int, Word>> &held)
{
    const Netlist &nl = d.nl;
    std::vector<int> v(nl.nets.size());
    for (int pass = 0; pass <= int(d.unchained_flops.size()); pass++) {
        for (size_t n = 0; n < nl.nets.size(); n++)
            v[n] = nl.nets[n].source == SRC_CONST0 ? 0 : nl.nets[n].source == SRC_CONST1 ? 1 : 2;
        for (auto &h : held) v[h.first] = h.second ? 1 : 0;
        for (const Flop &f : d.flops) {
            if (f.shift_value < 0) continue;
            const Inst &inst = nl.insts[f.inst];
            for (size_t o = 0; o < inst.out.size(); o++)
                if (inst.out[o] >= 0) v[inst.out[o]] = f.shift_value ^ int(inst.type->output_inverted[o]);
        }
        for (int c : d.comb) {
            const Inst &inst = nl.insts[c];
            int in[16];
            for (size_t i = 0; i < inst.in.size(); i++) in[i] = v[inst.in[i]];
            for (size_t o = 0; o < inst.out.size(); o++)
                if (inst.out[o] >= 0) v[inst.out[o]] = ternary(inst.type->functions[o], in, inst.in.size());
        }

        bool changed = false;
        for (int fi : d.unchained_flops) {
            Flop &f = d.flops[fi];
            if (f.shift_value >= 0) continue;
            const Inst &inst = nl.insts[f.inst];
            const CellType &t = *inst.type;

            // the clock pulses in shift through every gate on its way
            int n = inst.in[t.clock_pin];
            bool pulses = nl.nets[n].clock;
            while (pulses && nl.nets[n].source == SRC_CELL) {
                const Inst &cell = nl.insts[nl.nets[n].driver];
                const CellType &ct = *cell.type;
                if (ct.kind == KIND_GATE) {
                    bool open = v[cell.in[ct.gate_enable]] == 1 || (ct.gate_test >= 0 && v[cell.in[ct.gate_test]] == 1);
                    pulses = open;
                    n = cell.in[ct.gate_clock];
                }
                else n = cell.in[0];
            }
            if (!pulses) continue;

            int in[16];
            for (size_t i = 0; i < inst.in.size(); i++) in[i] = v[inst.in[i]];
            int value = ternary(t.next_state, in, inst.in.size());
            if (t.has_clear) {
                int c = ternary(t.clear, in, inst.in.size());
                value = c == 1 ? 0 : c == 0 ? value : 2;
            }
            if (t.has_preset) {
                int p = ternary(t.preset, in, inst.in.size());
                value = p == 1 ? 1 : p == 0 ? value : 2;
            }
            if (value == 2) continue;
            f.shift_value = value;
            d.shift_known_flops++;
            changed = true;
        }
        if (!changed) break;
    }
}

// =============================================================================
// Simulation
// =============================================================================

struct Fault {
    int inst;
    int pin;          // input index, or output index when output
    bool output;
    int value;
};

struct GoodBlock {
    // per capture cycle k: net values, state before, clock pulses
    std::vector<std::vector<Word>> value;        // [cycle][net]
    std::vector<std::vector<Word>> state;        // [cycle + 1][flop], state[0] loaded
    std::vector<std::vector<Word>> pulse;        // [cycle][net], clock nets only
    // a cycle whose clock has falling-edge flip-flops: the state after the
    // rising edge and the net values it gives; empty otherwise
    std::vector<std::vector<Word>> rise_state;   // [cycle][flop]
    std::vector<std::vector<Word>> fall_value;   // [cycle][net]
    std::vector<Word> random_value;              // per net: inputs, macro outputs, unchained flops
};

class Simulator {
public:
    Simulator(const Design &d, int cycles) : d_(d), cycles_(cycles), held_(d.held) {}

    // Hold one more input port, or hold it at another value
    void hold(int net, Word value)
    {
        for (auto &h : held_)
            if (h.first == net) {
                h.second = value;
                return;
            }
        held_.push_back({net, value});
    }

    // Good machine of one block of 64 patterns
    void good(GoodBlock &g, Word seed, Word block) const
    {
        const Netlist &nl = d_.nl;
        g.value.assign(cycles_, std::vector<Word>(nl.nets.size(), 0));
        g.state.assign(cycles_ + 1, std::vector<Word>(d_.flops.size(), 0));
        g.pulse.assign(cycles_, std::vector<Word>(nl.nets.size(), 0));
        g.rise_state.assign(cycles_, std::vector<Word>());
        g.fall_value.assign(cycles_, std::vector<Word>());

        for (size_t f = 0; f < d_.flops.size(); f++) {
            int known = d_.flops[f].shift_value;
            g.state[0][f] = known >= 0 ? (known ? ALL : 0)
                                       : draw(seed, STREAM_STATE, name_key(nl.insts[d_.flops[f].inst].name), block);
        }

        std::vector<Word> base(nl.nets.size(), 0);
        for (size_t n = 0; n < nl.nets.size(); n++) {
            if (nl.nets[n].source == SRC_CONST1) base[n] = ALL;
        }
        for (int n : d_.random_inputs) base[n] = draw(seed, STREAM_INPUT, name_key(nl.nets[n].name), block);
        for (int n : d_.macro_outputs) base[n] = draw(seed, STREAM_MACRO, name_key(nl.nets[n].name), block);
        for (auto &h : held_) base[h.first] = h.second;

        for (int k = 0; k < cycles_; k++) {
            std::vector<Word> &v = g.value[k];
            std::vector<Word> &q = g.state[k];
            settle(v, q, base);
            clocks(v, g.pulse[k], k);

            // rising edge; with falling-edge flip-flops on this clock, they
            // capture at the pulse's end from the values of the new state
            bool fall = d_.clock_falling[k];
            if (fall) g.rise_state[k].assign(d_.flops.size(), 0);
            std::vector<Word> &rise = fall ? g.rise_state[k] : g.state[k + 1];
            for (size_t f = 0; f < d_.flops.size(); f++) {
                const Inst &inst = nl.insts[d_.flops[f].inst];
                Word p = d_.flops[f].falling ? 0 : g.pulse[k][inst.in[inst.type->clock_pin]];
                rise[f] = force(v, int(f), capture(v, inst, q[f], p, -1, 0));
            }
            if (!fall) continue;
            std::vector<Word> &w = g.fall_value[k];
            std::vector<Word> &r = g.rise_state[k];
            settle(w, r, base);
            for (size_t f = 0; f < d_.flops.size(); f++) {
                const Inst &inst = nl.insts[d_.flops[f].inst];
                Word p = d_.flops[f].falling ? g.pulse[k][inst.in[inst.type->clock_pin]] : 0;
                g.state[k + 1][f] = force(w, int(f), capture(w, inst, r[f], p, -1, 0));
            }
        }
        g.random_value = base;
    }

    // Net values of a state, with the asynchronous clears and presets that
    // they assert
    void settle(std::vector<Word> &v, std::vector<Word> &q, const std::vector<Word> &base) const
    {
        const Netlist &nl = d_.nl;
        v = base;
        for (int pass = 0;; pass++) {
            for (size_t f = 0; f < d_.flops.size(); f++) set_q(v, int(f), q[f]);
            for (int c : d_.comb) eval_comb(v, c, -1, 0);
            bool changed = false;
            for (size_t f = 0; f < d_.flops.size(); f++) {
                Word forced = force(v, int(f), q[f]);
                if (forced != q[f]) {
                    if (d_.flops[f].chain >= 0)
                        throw std::runtime_error("the good machine holds " + nl.insts[d_.flops[f].inst].name +
                                                 " in reset during capture: check --hold");
                    q[f] = forced;
                    changed = true;
                }
            }
            if (!changed) break;
            if (pass > 8) fail("resets do not settle in the good machine");
        }
    }

    void set_q(std::vector<Word> &v, int f, Word q) const
    {
        const Inst &inst = d_.nl.insts[d_.flops[f].inst];
        for (size_t o = 0; o < inst.out.size(); o++)
            if (inst.out[o] >= 0) v[inst.out[o]] = inst.type->output_inverted[o] ? ~q : q;
    }

    // clear and preset on a state word
    Word force(const std::vector<Word> &v, int f, Word q, int fault_pin = -1, Word fault_value = 0) const
    {
        const Inst &inst = d_.nl.insts[d_.flops[f].inst];
        const CellType &t = *inst.type;
        if (!t.has_clear && !t.has_preset) return q;
        Word in[16];
        for (size_t i = 0; i < inst.in.size(); i++) in[i] = v[inst.in[i]];
        if (fault_pin >= 0) in[fault_pin] = fault_value;
        if (t.has_clear) q &= ~t.clear.run(in);
        if (t.has_preset) q |= t.preset.run(in);
        return q;
    }

    Word capture(const std::vector<Word> &v, const Inst &inst, Word q, Word pulse, int fault_pin, Word fault_value) const
    {
        Word in[16];
        for (size_t i = 0; i < inst.in.size(); i++) in[i] = v[inst.in[i]];
        if (fault_pin >= 0) in[fault_pin] = fault_value;
        Word next = inst.type->next_state.run(in);
        return (pulse & next) | (~pulse & q);
    }

    void eval_comb(std::vector<Word> &v, int c, int fault_pin, Word fault_value) const
    {
        const Inst &inst = d_.nl.insts[c];
        Word in[16];
        for (size_t i = 0; i < inst.in.size(); i++) in[i] = v[inst.in[i]];
        if (fault_pin >= 0) in[fault_pin] = fault_value;
        for (size_t o = 0; o < inst.out.size(); o++)
            if (inst.out[o] >= 0) v[inst.out[o]] = inst.type->functions[o].run(in);
    }

    // Clock pulses of cycle k on every clock net
    void clocks(const std::vector<Word> &v, std::vector<Word> &pulse, int k) const
    {
        const Netlist &nl = d_.nl;
        for (int n : d_.clock_order) {
            const Net &net = nl.nets[n];
            if (net.source == SRC_INPUT) {
                pulse[n] = net.clock_root == k ? ALL : 0;
                continue;
            }
            const Inst &inst = nl.insts[net.driver];
            const CellType &t = *inst.type;
            Word in = pulse[inst.in[t.kind == KIND_GATE ? t.gate_clock : 0]];
            if (t.kind == KIND_GATE) {
                Word enable = v[inst.in[t.gate_enable]];
                if (t.gate_test >= 0) enable |= v[inst.in[t.gate_test]];
                pulse[n] = in & enable;
            }
            else pulse[n] = in;
        }
    }

    const Design &d_;
    int cycles_;
    std::vector<std::pair<int, Word>> held_;
};

// Faulty machine of one fault over one good block, event driven
class FaultWorker {
public:
    FaultWorker(const Design &d, int cycles)
        : d_(d), cycles_(cycles)
    {
        const Netlist &nl = d.nl;
        net_value_.assign(nl.nets.size(), 0);
        net_stamp_.assign(nl.nets.size(), 0);
        cell_stamp_.assign(nl.insts.size(), 0);
        flop_stamp_.assign(d.flops.size(), 0);
        flop_state_.assign(d.flops.size(), 0);
        next_state_.assign(d.flops.size(), 0);
        pulse_stamp_.assign(nl.nets.size(), 0);
        pulse_value_.assign(nl.nets.size(), 0);
        gate_stamp_.assign(d.gates.size(), 0);
        buckets_.resize(d.levels + 1);
    }

    // Returns the patterns of the block that detect the fault
    Word run(const Fault &fault, const GoodBlock &g)
    {
        const Netlist &nl = d_.nl;
        const Inst &fi = nl.insts[fault.inst];
        const CellType &ft = *fi.type;
        Word stuck = fault.value ? ALL : 0;
        Word detected = 0;

        // where the fault sits
        int stem = fault.output ? fi.out[fault.pin] : -1;
        stem_ = stem;
        stuck_ = stuck;
        bool clock_fault = false;
        int clock_cut = -1;   // clock net whose pulses stop
        if (fi.type->kind == KIND_COMB && fi.clock_cell) {
            clock_fault = true;
            clock_cut = fi.out[0];
        }
        if (ft.kind == KIND_GATE && ((fault.output) || fault.pin == ft.gate_clock)) {
            clock_fault = true;
            clock_cut = fi.out[0];
        }
        bool flop_clock_fault = ft.kind == KIND_FLOP && !fault.output && fault.pin == ft.clock_pin;

        // state differences carried between cycles: flop -> faulty state
        std::vector<int> diff_flops;

        // A cycle whose clock has falling-edge flip-flops runs in two steps:
        // the rising edge, then the falling one on the values that the new
        // state gives. The pulses are those of the first step, since every
        // gate's latch holds its enable from before the rising edge.
        for (int k = 0; k < cycles_; k++) {
            bool fall = d_.clock_falling[k];
            for (int step = 0; step < (fall ? 2 : 1); step++) {
                const std::vector<Word> &gv = step ? g.fall_value[k] : g.value[k];
                const std::vector<Word> &good_after = fall && !step ? g.rise_state[k] : g.state[k + 1];
                good_now_ = step ? &g.rise_state[k] : &g.state[k];
                epoch_++;
                touched_.clear();
                affected_flops_.clear();
                affected_gates_.clear();
                min_level_ = d_.levels + 1;
                max_level_ = -1;

                // faulty state at the start of the step
                for (int f : diff_flops) {
                    mark_flop(f, next_state_[f]);
                    push_q(f, gv);
                }
                diff_flops.clear();
                if (step) {
                    for (int f : falling_pulsed_) touch_flop(f, (*good_now_)[f]);
                }

                // the fault itself
                if (stem >= 0 && !clock_fault) {
                    set_net(stem, stuck, gv);
                }
                if (!fault.output) {
                    if (ft.kind == KIND_COMB && !fi.clock_cell) push_cell(fault.inst);
                    if (ft.kind == KIND_FLOP) touch_flop(fi.flop, (*good_now_)[fi.flop]);
                    if (ft.kind == KIND_GATE && fault.pin != ft.gate_clock) touch_gate(fi.gate);
                }
                else if (ft.kind == KIND_FLOP) {
                    touch_flop(fi.flop, (*good_now_)[fi.flop]);
                }

                propagate(fault, gv, stuck);

                // resets that the fault asserts
                for (int pass = 0; pass < 8; pass++) {
                    bool changed = false;
                    for (size_t i = 0; i < affected_flops_.size(); i++) {
                        int f = affected_flops_[i];
                        const Inst &inst = nl.insts[d_.flops[f].inst];
                        if (!inst.type->has_clear && !inst.type->has_preset) continue;
                        Word q = flop_state_[f];
                        Word forced = forced_state(f, q, fault, stuck, gv);
                        if (forced != q) {
                            flop_state_[f] = forced;
                            push_q(f, gv);
                            changed = true;
                        }
                    }
                    if (!changed) break;
                    propagate(fault, gv, stuck);
                }

                if (!step) {
                    // output strobe
                    for (int n : touched_) {
                        if (nl.nets[n].output) detected |= net_value_[n] ^ gv[n];
                    }

                    // clock pulses that differ
                    pulse_epoch_ = epoch_;
                    falling_pulsed_.clear();
                    if (clock_fault) set_pulse_tree(clock_cut, 0, gv);
                    for (int gi : affected_gates_) {
                        const Inst &inst = nl.insts[d_.gates[gi].inst];
                        const CellType &t = *inst.type;
                        Word enable = value(inst.in[t.gate_enable], gv);
                        if (t.gate_test >= 0) enable |= value(inst.in[t.gate_test], gv);
                        if (fault.inst == d_.gates[gi].inst && !fault.output) {
                            if (fault.pin == t.gate_enable) {
                                enable = stuck;
                                if (t.gate_test >= 0) enable |= value(inst.in[t.gate_test], gv);
                            }
                            else if (fault.pin == t.gate_test) {
                                enable = value(inst.in[t.gate_enable], gv) | stuck;
                            }
                        }
                        int out = inst.out[0];
                        int clock_in = inst.in[t.gate_clock];
                        Word pulse = (pulse_stamp_[clock_in] == pulse_epoch_ ? pulse_value_[clock_in] : g.pulse[k][clock_in]) & enable;
                        if (pulse != g.pulse[k][out]) set_pulse_tree(out, pulse, gv);
                    }
                }

                // capture, each flip-flop at its own edge
                for (size_t i = 0; i < affected_flops_.size(); i++) {
                    int f = affected_flops_[i];
                    const Inst &inst = nl.insts[d_.flops[f].inst];
                    const CellType &t = *inst.type;
                    int clock_net = inst.in[t.clock_pin];
                    Word pulse = pulse_stamp_[clock_net] == pulse_epoch_ ? pulse_value_[clock_net] : g.pulse[k][clock_net];
                    if (flop_clock_fault && fault.inst == d_.flops[f].inst) pulse = 0;
                    if (d_.flops[f].falling != (step == 1)) pulse = 0;
                    Word in[16];
                    for (size_t p = 0; p < inst.in.size(); p++) in[p] = value(inst.in[p], gv);
                    if (fault.inst == d_.flops[f].inst && !fault.output) in[fault.pin] = stuck;
                    Word next = t.next_state.run(in);
                    Word q = flop_state_[f];
                    Word captured = (pulse & next) | (~pulse & q);
                    if (t.has_clear) captured &= ~t.clear.run(in);
                    if (t.has_preset) captured |= t.preset.run(in);
                    if (captured != good_after[f]) {
                        next_state_[f] = captured;
                        diff_flops.push_back(f);
                    }
                }
            }
        }

        // unload; a flip-flop whose Q is stuck unloads the stuck value
        bool q_stuck = ft.kind == KIND_FLOP && fault.output;
        for (int f : diff_flops) {
            if (d_.flops[f].chain < 0 || (q_stuck && f == fi.flop)) continue;
            detected |= next_state_[f] ^ g.state[cycles_][f];
        }
        if (q_stuck && d_.flops[fi.flop].chain >= 0) {
            Word observed = ft.output_inverted[fault.pin] ? ~stuck : stuck;
            detected |= observed ^ g.state[cycles_][fi.flop];
        }
        return detected;
    }

private:
    const Design &d_;
    int cycles_;
    int epoch_ = 0;
    int stem_ = -1;
    Word stuck_ = 0;
    int pulse_epoch_ = 0;
    std::vector<Word> net_value_;
    std::vector<int> net_stamp_;
    std::vector<int> cell_stamp_;
    std::vector<int> flop_stamp_;
    std::vector<Word> flop_state_;
    std::vector<Word> next_state_;
    std::vector<int> pulse_stamp_;
    std::vector<Word> pulse_value_;
    std::vector<int> gate_stamp_;
    std::vector<std::vector<int>> buckets_;
    std::vector<int> touched_;
    std::vector<int> affected_flops_;
    std::vector<int> affected_gates_;
    std::vector<int> falling_pulsed_;   // falling-edge flip-flops whose pulse differs
    const std::vector<Word> *good_now_ = nullptr;   // good state at the step's start
    int min_level_ = 0, max_level_ = -1;

    Word value(int n, const std::vector<Word> &gv) const
    {
        return net_stamp_[n] == epoch_ ? net_value_[n] : gv[n];
    }

    void touch_flop(int f, Word good_state)
    {
        if (flop_stamp_[f] == epoch_) return;
        flop_stamp_[f] = epoch_;
        flop_state_[f] = good_state;
        affected_flops_.push_back(f);
    }
    void mark_flop(int f, Word state)
    {
        if (flop_stamp_[f] != epoch_) {
            flop_stamp_[f] = epoch_;
            affected_flops_.push_back(f);
        }
        flop_state_[f] = state;
    }
    void touch_gate(int gi)
    {
        if (gate_stamp_[gi] == epoch_) return;
        gate_stamp_[gi] = epoch_;
        affected_gates_.push_back(gi);
    }
    void push_cell(int c)
    {
        if (cell_stamp_[c] == epoch_) return;
        cell_stamp_[c] = epoch_;
        int level = d_.nl.insts[c].level;
        buckets_[level].push_back(c);
        min_level_ = std::min(min_level_, level);
        max_level_ = std::max(max_level_, level);
    }

    // A net takes a faulty value: its readers are woken
    void set_net(int n, Word v, const std::vector<Word> &gv)
    {
        if (n == stem_) v = stuck_;
        Word current = value(n, gv);
        if (net_stamp_[n] == epoch_ && current == v) return;
        if (net_stamp_[n] != epoch_) {
            if (v == gv[n]) return;
            net_stamp_[n] = epoch_;
            touched_.push_back(n);
        }
        net_value_[n] = v;
        const Netlist &nl = d_.nl;
        for (auto &load : nl.nets[n].loads) {
            const Inst &inst = nl.insts[load.first];
            switch (inst.type->kind) {
            case KIND_COMB:
                if (!inst.clock_cell) push_cell(load.first);
                break;
            case KIND_FLOP:
                touch_flop(inst.flop, flop_state_for(inst.flop));
                break;
            case KIND_GATE:
                touch_gate(inst.gate);
                break;
            default:
                break;
            }
        }
    }

    Word flop_state_for(int f) { return flop_stamp_[f] == epoch_ ? flop_state_[f] : (*good_now_)[f]; }

    void push_q(int f, const std::vector<Word> &gv)
    {
        const Inst &inst = d_.nl.insts[d_.flops[f].inst];
        for (size_t o = 0; o < inst.out.size(); o++) {
            int n = inst.out[o];
            if (n < 0) continue;
            Word v = inst.type->output_inverted[o] ? ~flop_state_[f] : flop_state_[f];
            // a stuck Q stays stuck
            set_net(n, v, gv);
        }
    }

    Word forced_state(int f, Word q, const Fault &fault, Word stuck, const std::vector<Word> &gv)
    {
        const Inst &inst = d_.nl.insts[d_.flops[f].inst];
        const CellType &t = *inst.type;
        Word in[16];
        for (size_t p = 0; p < inst.in.size(); p++) in[p] = value(inst.in[p], gv);
        if (fault.inst == d_.flops[f].inst && !fault.output) in[fault.pin] = stuck;
        if (t.has_clear) q &= ~t.clear.run(in);
        if (t.has_preset) q |= t.preset.run(in);
        return q;
    }

    void propagate(const Fault &fault, const std::vector<Word> &gv, Word stuck)
    {
        const Netlist &nl = d_.nl;
        int stem = fault.output ? nl.insts[fault.inst].out[fault.pin] : -1;
        for (int level = min_level_; level <= max_level_; level++) {
            std::vector<int> &bucket = buckets_[level];
            for (size_t i = 0; i < bucket.size(); i++) {
                int c = bucket[i];
                cell_stamp_[c] = 0;
                const Inst &inst = nl.insts[c];
                Word in[16];
                for (size_t p = 0; p < inst.in.size(); p++) in[p] = value(inst.in[p], gv);
                if (c == fault.inst && !fault.output) in[fault.pin] = stuck;
                for (size_t o = 0; o < inst.out.size(); o++) {
                    int n = inst.out[o];
                    if (n < 0) continue;
                    Word v = n == stem ? stuck : inst.type->functions[o].run(in);
                    set_net(n, v, gv);
                }
            }
            bucket.clear();
        }
        min_level_ = d_.levels + 1;
        max_level_ = -1;
    }

    // New pulses on a clock net and everything below it
    void set_pulse_tree(int root, Word pulse, const std::vector<Word> &gv)
    {
        const Netlist &nl = d_.nl;
        std::vector<std::pair<int, Word>> todo = {{root, pulse}};
        while (!todo.empty()) {
            auto [n, p] = todo.back();
            todo.pop_back();
            pulse_stamp_[n] = pulse_epoch_;
            pulse_value_[n] = p;
            for (auto &load : nl.nets[n].loads) {
                const Inst &inst = nl.insts[load.first];
                const CellType &t = *inst.type;
                if (t.kind == KIND_FLOP) {
                    touch_flop(inst.flop, flop_state_for(inst.flop));
                    if (d_.flops[inst.flop].falling) falling_pulsed_.push_back(inst.flop);
                }
                else if (t.kind == KIND_GATE) {
                    // a gate below, with its enable in the faulty machine
                    Word enable = value(inst.in[t.gate_enable], gv);
                    if (t.gate_test >= 0) enable |= value(inst.in[t.gate_test], gv);
                    todo.push_back({inst.out[0], p & enable});
                }
                else if (inst.clock_cell) {
                    todo.push_back({inst.out[0], p});
                }
            }
        }
    }
};

// =============================================================================
// Main
// =============================================================================

struct Options {
    std::vector<std::string> liberty, macro_liberty;
    std::string netlist, report, reference, detail, fault, label = "run";
    std::vector<std::string> clocks;
    std::vector<std::pair<std::string, int>> holds;
    std::string scan_in = "scan_in", scan_out = "scan_out";
    int patterns = 1024, sample = 2000, threads = 4, reference_patterns = 4;
    Word seed = 1;
    bool whole = false;
    std::string shift;
    bool require_enables = true;
    double min_share = -1;
    std::vector<std::string> exempt;
};

static void usage()
{
    std::puts(
        "usage: scanreach --liberty LIB [--liberty LIB] --macro-liberty LIB ... --netlist V\n"
        "         --clock PORT [--clock PORT] --hold PORT=0|1 ... [--patterns N] [--sample N]\n"
        "         [--whole] [--shift SCAN_ENABLE_PORT] [--seed N] [--threads N] [--label TEXT] [--report FILE]\n"
        "         [--min-share PERCENT] [--no-enable-bar] [--exempt FAULT_GLOB] [--exempt-file FILE]\n"
        "         [--reference FILE] [--reference-patterns N] [--detail FILE] [--fault 'CELL/PIN stuck-at-V']\n"
        "         [--scan-in PORT] [--scan-out PORT]");
}

static Options parse_options(int argc, char **argv)
{
    Options o;
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) fail("option " + a + " needs a value");
            return argv[++i];
        };
        if (a == "--liberty") o.liberty.push_back(value());
        else if (a == "--macro-liberty") o.macro_liberty.push_back(value());
        else if (a == "--netlist") o.netlist = value();
        else if (a == "--report") o.report = value();
        else if (a == "--reference") o.reference = value();
        else if (a == "--detail") o.detail = value();
        else if (a == "--fault") o.fault = value();
        else if (a == "--reference-patterns") o.reference_patterns = std::atoi(value().c_str());
        else if (a == "--label") o.label = value();
        else if (a == "--clock") o.clocks.push_back(value());
        else if (a == "--hold") {
            std::string h = value();
            size_t eq = h.find('=');
            if (eq == std::string::npos || (h.substr(eq + 1) != "0" && h.substr(eq + 1) != "1"))
                fail("--hold takes PORT=0 or PORT=1");
            o.holds.push_back({h.substr(0, eq), h[eq + 1] - '0'});
        }
        else if (a == "--patterns") o.patterns = std::atoi(value().c_str());
        else if (a == "--sample") o.sample = std::atoi(value().c_str());
        else if (a == "--whole") o.whole = true;
        else if (a == "--shift") o.shift = value();
        else if (a == "--seed") o.seed = std::strtoull(value().c_str(), nullptr, 0);
        else if (a == "--threads") o.threads = std::atoi(value().c_str());
        else if (a == "--min-share") o.min_share = std::atof(value().c_str());
        else if (a == "--no-enable-bar") o.require_enables = false;
        else if (a == "--exempt") o.exempt.push_back(value());
        else if (a == "--exempt-file") {
            // one glob a line; '#' starts a comment line
            std::string path = value();
            std::ifstream in(path);
            if (!in) fail("cannot read exemptions " + path);
            std::string line;
            while (std::getline(in, line)) {
                while (!line.empty() && std::isspace((unsigned char)line.back())) line.pop_back();
                size_t b = line.find_first_not_of(" \t");
                if (b == std::string::npos || line[b] == '#') continue;
                o.exempt.push_back(line.substr(b));
            }
        }
        else if (a == "--scan-in") o.scan_in = value();
        else if (a == "--scan-out") o.scan_out = value();
        else if (a == "-h" || a == "--help") {
            usage();
            std::exit(0);
        }
        else fail("unknown option " + a);
    }
    if (o.liberty.empty()) fail("no --liberty given");
    if (o.netlist.empty()) fail("no --netlist given");
    if (o.clocks.empty()) fail("no --clock given");
    if (o.patterns < 64 || o.patterns % 64) fail("--patterns must be a positive multiple of 64");
    if (o.threads < 1) fail("--threads must be at least 1");
    if (o.reference_patterns < 1 || o.reference_patterns > 64) fail("--reference-patterns must be 1 to 64");
    return o;
}

static void wilson(double detected, double n, double &low, double &high)
{
    const double z = 1.959963984540054;
    double p = detected / n;
    double denom = 1 + z * z / n;
    double centre = (p + z * z / (2 * n)) / denom;
    double half = z * std::sqrt(p * (1 - p) / n + z * z / (4 * n * n)) / denom;
    low = std::max(0.0, centre - half);
    high = std::min(1.0, centre + half);
}

// Simulate faults over every block with fault dropping
// The net at a fault's site
static int site_net(const Design &d, const Fault &f)
{
    const Inst &inst = d.nl.insts[f.inst];
    return f.output ? inst.out[f.pin] : inst.in[f.pin];
}

// Returns the first detecting pattern of each fault, or -1. For a fault
// left undetected, excited tells whether its site ever held the opposite
// value (a clock pin: ever pulsed).
static std::vector<int> simulate(const Design &d, const Simulator &sim, const std::vector<Fault> &faults,
                                 const Options &o, int cycles, std::vector<bool> *excited = nullptr)
{
    std::vector<int> first(faults.size(), -1);   // first detecting pattern
    if (excited) excited->assign(faults.size(), false);
    int blocks = o.patterns / 64;
    std::vector<std::unique_ptr<FaultWorker>> workers;
    for (int t = 0; t < o.threads; t++) workers.emplace_back(new FaultWorker(d, cycles));
    GoodBlock g;
    for (int b = 0; b < blocks; b++) {
        sim.good(g, o.seed, Word(b));
        std::vector<int> open;
        for (size_t i = 0; i < faults.size(); i++)
            if (first[i] < 0) open.push_back(int(i));
        if (open.empty()) break;
        std::atomic<size_t> cursor(0);
        std::vector<std::thread> threads;
        for (int t = 0; t < o.threads; t++) {
            threads.emplace_back([&, t]() {
                FaultWorker &w = *workers[t];
                for (;;) {
                    size_t i = cursor.fetch_add(1);
                    if (i >= open.size()) break;
                    Word hit = w.run(faults[open[i]], g);
                    if (hit) first[open[i]] = b * 64 + __builtin_ctzll(hit);
                }
            });
        }
        for (auto &t : threads) t.join();
        if (!excited) continue;
        for (size_t i = 0; i < faults.size(); i++) {
            if (first[i] >= 0 || (*excited)[i]) continue;
            int n = site_net(d, faults[i]);
            Word stuck = faults[i].value ? ALL : 0;
            for (int k = 0; k < cycles; k++) {
                Word active = d.nl.nets[n].clock ? g.pulse[k][n] : g.value[k][n] ^ stuck;
                if (!d.nl.nets[n].clock && !g.fall_value[k].empty()) active |= g.fall_value[k][n] ^ stuck;
                if (active) (*excited)[i] = true;
            }
        }
    }
    return first;
}

static std::string hex_word(const std::vector<int> &bits_msb_first, const std::function<int(int)> &bit)
{
    std::string s;
    int width = int(bits_msb_first.size());
    int digits = (width + 3) / 4;
    for (int dgt = digits - 1; dgt >= 0; dgt--) {
        int v = 0;
        for (int b = 3; b >= 0; b--) {
            int index = dgt * 4 + b;   // bit index from the lsb
            if (index < width && bit(bits_msb_first[width - 1 - index])) v |= 1 << b;
        }
        s += "0123456789abcdef"[v];
    }
    return std::to_string(width) + "'h" + s;
}

// SystemVerilog include for the reference simulation of the first patterns
static void write_reference(const Design &d, const Simulator &sim, const Options &o, int cycles)
{
    const Netlist &nl = d.nl;
    GoodBlock g;
    sim.good(g, o.seed, 0);
    int count = o.reference_patterns;
    std::ofstream out(o.reference);
    if (!out) fail("cannot write " + o.reference);
    auto bit = [](Word w, int p) { return int((w >> p) & 1); };
    auto sv_name = [](const std::string &name) {
        if (name[0] == '\\') return name + " ";
        return name;
    };
    int longest = 0;
    for (const Chain &c : d.chains) longest = std::max(longest, int(c.flops.size()));
    out << "// Generated by scanreach for " << o.netlist << ", seed " << o.seed << "\n";
    out << "localparam int SR_PATTERNS = " << count << ";\n";
    out << "localparam int SR_CHAINS = " << d.chains.size() << ";\n";
    out << "localparam int SR_SHIFTS = " << longest << ";\n";
    out << "localparam int SR_CYCLES = " << cycles << ";\n";

    // load and unload streams: bit t of a stream goes in, or comes out,
    // at shift cycle t
    out << "logic [SR_SHIFTS-1:0] sr_load [SR_PATTERNS][SR_CHAINS];\n";
    out << "logic [SR_SHIFTS-1:0] sr_unload [SR_PATTERNS][SR_CHAINS];\n";
    out << "logic [SR_SHIFTS-1:0] sr_unload_care [SR_CHAINS];\n";
    out << "initial begin\n";
    for (size_t c = 0; c < d.chains.size(); c++) {
        const Chain &chain = d.chains[c];
        int n = int(chain.flops.size());
        std::string care(longest, '0');
        for (int t = 0; t < n; t++) care[longest - 1 - t] = '1';
        out << "  sr_unload_care[" << c << "] = " << longest << "'b" << care << ";\n";
        for (int p = 0; p < count; p++) {
            std::string load(longest, '0'), unload(longest, '0');
            for (int t = 0; t < longest; t++) {
                int position = longest - 1 - t;
                if (position < n) {
                    int f = chain.flops[position];
                    int v = bit(g.state[0][f], p) ^ int(chain.load_invert[position]);
                    load[longest - 1 - t] = char('0' + v);
                }
            }
            for (int t = 0; t < n; t++) {
                int position = n - 1 - t;
                int f = chain.flops[position];
                int v = bit(g.state[cycles][f], p) ^ int(chain.unload_invert[position]);
                unload[longest - 1 - t] = char('0' + v);
            }
            out << "  sr_load[" << p << "][" << c << "] = " << longest << "'b" << load << ";\n";
            out << "  sr_unload[" << p << "][" << c << "] = " << longest << "'b" << unload << ";\n";
        }
    }
    out << "end\n";

    // inputs by port name; clocks and held ports stay with the bench
    std::set<int> skip(d.clock_ports.begin(), d.clock_ports.end());
    std::map<int, Word> held;
    for (auto &h : d.held) held[h.first] = h.second;
    out << "task automatic sr_apply(input int pattern);\n  case (pattern)\n";
    for (int p = 0; p < count; p++) {
        out << "    " << p << ": begin\n";
        for (const auto &port : nl.ports) {
            const std::vector<int> &bits = port.bits;
            if (!port.input || port.name == o.scan_in) continue;
            if (bits.size() == 1 && (skip.count(bits[0]) || held.count(bits[0]))) continue;
            out << "      " << port.name << " = " << hex_word(bits, [&](int n) { return bit(g.random_value[n], p); }) << ";\n";
        }
        out << "    end\n";
    }
    out << "  endcase\nendtask\n";

    // black-box outputs, forced on their nets
    out << "task automatic sr_force_macros(input int pattern);\n  case (pattern)\n";
    for (int p = 0; p < count; p++) {
        out << "    " << p << ": begin\n";
        for (int n : d.macro_outputs)
            out << "      force u_dut." << sv_name(nl.nets[n].name) << " = 1'b" << bit(g.random_value[n], p) << ";\n";
        out << "    end\n";
    }
    out << "  endcase\nendtask\n";

    // output strobes, one before each clock pulse
    out << "task automatic sr_check_outputs(input int pattern, input int cycle, inout int errors);\n";
    for (int p = 0; p < count; p++) {
        for (int k = 0; k < cycles; k++) {
            out << "  if (pattern == " << p << " && cycle == " << k << ") begin\n";
            for (const auto &port : nl.ports) {
                if (port.input || port.name == o.scan_out) continue;
                std::string expected = hex_word(port.bits, [&](int n) { return bit(g.value[k][n], p); });
                out << "    if (" << port.name << " !== " << expected << ") begin\n"
                    << "      errors++;\n"
                    << "      $display(\"SCANREACH-REF pattern %0d cycle %0d: " << port.name << " %h, expected %h\", pattern, cycle, "
                    << port.name << ", " << expected << ");\n"
                    << "    end\n";
            }
            out << "  end\n";
        }
    }
    out << "endtask\n";
}

// Escaped names without their backslash
static std::string plain(const std::string &name)
{
    return name.size() > 1 && name[0] == '\\' ? name.substr(1) : name;
}

// Capture figures of a fault list, and why the rest is missed
struct Outcome {
    std::vector<int> first;
    std::vector<bool> excited;
    std::vector<bool> by_shift;
    std::vector<bool> observable;
    int capture = 0, shift = 0, unexcited = 0, unobservable = 0, other = 0;
};

// Nets from which a path of data logic reaches an output port, a pin of a
// chained flip-flop or a pin of a clock gate. A fault elsewhere (logic that
// feeds only black-box inputs or flip-flops on no chain) cannot be seen.
static std::vector<bool> observable_nets(const Design &d)
{
    const Netlist &nl = d.nl;
    std::vector<bool> seen(nl.nets.size(), false);
    std::vector<int> todo;
    auto mark = [&](int n) {
        if (n >= 0 && !seen[n]) {
            seen[n] = true;
            todo.push_back(n);
        }
    };
    for (int n : nl.outputs) mark(n);
    for (const Flop &f : d.flops)
        if (f.chain >= 0)
            for (int n : nl.insts[f.inst].in) mark(n);
    for (const Gate &g : d.gates)
        for (int n : nl.insts[g.inst].in) mark(n);
    for (size_t n = 0; n < nl.nets.size(); n++)
        if (nl.nets[n].clock) mark(int(n));
    while (!todo.empty()) {
        const Net &net = nl.nets[todo.back()];
        todo.pop_back();
        if (net.source != SRC_CELL) continue;
        const Inst &inst = nl.insts[net.driver];
        if (inst.type->kind == KIND_COMB)
            for (int n : inst.in) mark(n);
    }
    return seen;
}

static Outcome classify(const Design &d, const Simulator &capture, const Simulator &shift,
                        const std::vector<Fault> &faults, const Options &o, int cycles)
{
    Outcome out;
    out.first = simulate(d, capture, faults, o, cycles, &out.excited);
    out.by_shift.assign(faults.size(), false);
    out.observable.assign(faults.size(), true);
    std::vector<bool> seen = observable_nets(d);
    for (size_t i = 0; i < faults.size(); i++) {
        const Fault &f = faults[i];
        const Inst &inst = d.nl.insts[f.inst];
        if (f.output || inst.type->kind != KIND_COMB) out.observable[i] = seen[site_net(d, f)];
        else {
            bool any = false;
            for (int n : inst.out) any |= n >= 0 && seen[n];
            out.observable[i] = any;
        }
    }
    std::vector<Fault> rest;
    std::vector<size_t> where;
    for (size_t i = 0; i < faults.size(); i++) {
        if (out.first[i] >= 0) out.capture++;
        else {
            rest.push_back(faults[i]);
            where.push_back(i);
        }
    }
    if (!o.shift.empty() && !rest.empty()) {
        std::vector<int> seen = simulate(d, shift, rest, o, cycles);
        for (size_t i = 0; i < rest.size(); i++) out.by_shift[where[i]] = seen[i] >= 0;
    }
    for (size_t i : where) {
        if (out.by_shift[i]) out.shift++;
        else if (!out.excited[i]) out.unexcited++;
        else if (!out.observable[i]) out.unobservable++;
        else out.other++;
    }
    return out;
}

int main(int argc, char **argv)
{
    try {
        Options o = parse_options(argc, argv);
        std::map<std::string, CellType> cells;
        for (const std::string &l : o.liberty) read_cells(l, false, cells);
        for (const std::string &l : o.macro_liberty) read_cells(l, true, cells);

        Design d;
        VerilogReader(o.netlist, cells, d.nl).read();
        build(d, o.clocks, o.holds, o.scan_in, o.scan_out);
        int cycles = int(o.clocks.size());

        // what shift leaves in the flip-flops on no chain
        int shift_port = -1;
        if (!o.shift.empty()) {
            shift_port = d.nl.find(o.shift);
            if (shift_port < 0 || d.nl.nets[shift_port].source != SRC_INPUT) fail("no scan enable port " + o.shift);
            std::vector<std::pair<int, Word>> held;
            for (auto &h : d.held)
                if (h.first != shift_port) held.push_back(h);
            held.push_back({shift_port, ALL});
            shift_values(d, held);
        }

        Simulator sim(d, cycles);
        const Netlist &nl = d.nl;

        size_t chained = 0;
        for (const Chain &c : d.chains) chained += c.flops.size();
        if (d.chains.empty()) fail("no scan chain from " + o.scan_in);

        if (!o.reference.empty()) {
            write_reference(d, sim, o, cycles);
            std::printf("SCANREACH reference of %d patterns written to %s\n", o.reference_patterns, o.reference.c_str());
            return 0;
        }

        // fault universe
        std::vector<Fault> universe;
        for (int c = 0; c < int(nl.insts.size()); c++) {
            const Inst &inst = nl.insts[c];
            Kind k = inst.type->kind;
            if (k == KIND_NONE || k == KIND_MACRO || inst.type->name == "assign") continue;
            for (size_t i = 0; i < inst.in.size(); i++)
                for (int v = 0; v < 2; v++) universe.push_back({c, int(i), false, v});
            for (size_t i = 0; i < inst.out.size(); i++) {
                if (inst.out[i] < 0) continue;
                const Net &net = nl.nets[inst.out[i]];
                if (net.loads.empty() && !net.output) continue;
                for (int v = 0; v < 2; v++) universe.push_back({c, int(i), true, v});
            }
        }
        if (universe.empty()) fail("the fault list is empty");

        // random sample without replacement
        if (o.sample < 1) fail("the fault sample is empty (--sample " + std::to_string(o.sample) + ")");
        std::vector<Fault> sample;
        {
            std::vector<size_t> index(universe.size());
            for (size_t i = 0; i < index.size(); i++) index[i] = i;
            size_t take = std::min(size_t(o.sample), universe.size());
            for (size_t i = 0; i < take; i++) {
                size_t j = i + size_t(draw(o.seed, STREAM_SAMPLE, i, 0) % (index.size() - i));
                std::swap(index[i], index[j]);
            }
            for (size_t i = 0; i < take; i++) sample.push_back(universe[index[i]]);
        }

        // one named fault in place of the sample
        if (!o.fault.empty()) {
            sample.clear();
            for (const Fault &f : universe) {
                const Inst &inst = nl.insts[f.inst];
                std::string name = plain(inst.name) + "/" + (f.output ? inst.type->outputs[f.pin] : inst.type->inputs[f.pin]) +
                                   " stuck-at-" + std::to_string(f.value);
                if (name == o.fault) sample.push_back(f);
            }
            if (sample.empty()) fail("no fault " + o.fault);
        }

        // enable faults, each named as the report names it; an exemption
        // that names none is an error, so that a stale one cannot hide
        std::vector<Fault> enables;
        std::vector<std::string> enable_names;
        std::vector<bool> exempt;
        std::vector<int> exempt_used(o.exempt.size(), 0);
        for (size_t gi = 0; gi < d.gates.size(); gi++) {
            const Inst &inst = nl.insts[d.gates[gi].inst];
            for (int v = 0; v < 2; v++) {
                std::string name = plain(inst.name) + "/" + inst.type->inputs[inst.type->gate_enable] +
                                   " stuck-at-" + std::to_string(v);
                bool ex = false;
                for (size_t e = 0; e < o.exempt.size(); e++)
                    if (fnmatch(o.exempt[e].c_str(), name.c_str(), 0) == 0) {
                        ex = true;
                        exempt_used[e]++;
                    }
                enables.push_back({d.gates[gi].inst, inst.type->gate_enable, false, v});
                enable_names.push_back(name);
                exempt.push_back(ex);
            }
        }
        for (size_t e = 0; e < o.exempt.size(); e++)
            if (!exempt_used[e]) fail("exemption '" + o.exempt[e] + "' names no enable fault");

        // shift cycle: the scan enable held high, for faults that capture misses
        Simulator shift(d, cycles);
        if (shift_port >= 0) shift.hold(shift_port, ALL);

        auto start = std::chrono::steady_clock::now();
        std::vector<int> enable_first = simulate(d, sim, enables, o, cycles);
        Outcome sampled = classify(d, sim, shift, sample, o, cycles);
        Outcome whole;
        if (o.whole) whole = classify(d, sim, shift, universe, o, cycles);
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

        // enable figures and the bar
        int gates_count = int(d.gates.size());
        int detected0 = 0, detected1 = 0, exempt_count = 0, bar_missed = 0;
        std::vector<std::string> missed, exempted;
        for (size_t i = 0; i < enables.size(); i++) {
            bool hit = enable_first[i] >= 0;
            if (hit) (enables[i].value ? detected1 : detected0)++;
            if (exempt[i]) {
                exempt_count++;
                exempted.push_back(enable_names[i] + (hit ? " (detected)" : " (not detected)"));
                continue;
            }
            if (!hit) {
                bar_missed++;
                missed.push_back(enable_names[i]);
            }
        }
        double low = 0, high = 0;
        wilson(sampled.capture, double(sample.size()), low, high);

        std::vector<std::string> reasons;
        if (gates_count == 0) reasons.push_back("no clock gate in the netlist");
        if (o.require_enables && bar_missed > 0)
            reasons.push_back(std::to_string(bar_missed) + " of " + std::to_string(enables.size() - exempt_count) +
                              " enable faults undetected");
        if (o.min_share >= 0 && 100.0 * low < o.min_share) {
            char text[128];
            std::snprintf(text, sizeof text, "sample's lower bound %.2f%% below %.2f%%", 100.0 * low, o.min_share);
            reasons.push_back(text);
        }

        // report
        std::ostringstream r;
        auto put = [&](const char *format, auto... args) {
            char line[1024];
            std::snprintf(line, sizeof line, format, args...);
            r << line << "\n";
        };
        size_t logic = 0;
        for (const Inst &inst : nl.insts) logic += inst.type->kind != KIND_NONE;
        std::string clocks, holds;
        for (size_t k = 0; k < o.clocks.size(); k++) clocks += (k ? ", then " : "") + o.clocks[k];
        for (size_t k = 0; k < o.holds.size(); k++)
            holds += (k ? ", " : "") + o.holds[k].first + "=" + std::to_string(o.holds[k].second);

        put("SCANREACH run %s", o.label.c_str());
        put("netlist            %s", o.netlist.c_str());
        put("seed               %llu", (unsigned long long)o.seed);
        put("patterns           %d random scan loads, one capture of each clock (%s)", o.patterns, clocks.c_str());
        put("held inputs        %s", holds.c_str());
        put("cells              %zu with logic of %zu, %zu flip-flops, %zu clock gates, %zu black-box output bits",
            logic, nl.insts.size(), d.flops.size(), d.gates.size(), d.macro_outputs.size());
        put("chains             %zu, %zu flip-flops; %zu flip-flops on no chain, %d of them constant in shift",
            d.chains.size(), chained, d.unchained_flops.size(), d.shift_known_flops);
        for (size_t c = 0; c < d.chains.size(); c++) put("  chain %-2zu         %zu flip-flops", c, d.chains[c].flops.size());
        int clock_buffers = 0, clock_inverters = 0;
        for (const Inst &inst : nl.insts)
            if (inst.clock_cell) (inst.type->follower == 1 ? clock_inverters : clock_buffers)++;
        put("clock trees        %d buffers, %d inverters, %zu gates; %d falling-edge flip-flops", clock_buffers,
            clock_inverters, d.gates.size(), d.falling_flops);
        put("data logic levels  %d", d.levels);
        put("enable faults      %zu (%d gates at 0 and 1), %d exempt", enables.size(), gates_count, exempt_count);
        put("  detected at 0    %d of %d", detected0, gates_count);
        put("  detected at 1    %d of %d", detected1, gates_count);
        put("fault universe     %zu pin faults (standard cells, inputs and outputs, 0 and 1)", universe.size());
        put("sample             %zu faults drawn at random", sample.size());
        put("  detected         %d", sampled.capture);
        put("  share            %.2f%%, 95%% Wilson interval %.2f%% to %.2f%% (random-pattern)",
            100.0 * sampled.capture / double(sample.size()), 100.0 * low, 100.0 * high);
        put("  not detected     %zu: %d by a shift cycle (chain test), %d never excited, %d unobservable, %d other",
            sample.size() - sampled.capture, sampled.shift, sampled.unexcited, sampled.unobservable, sampled.other);
        if (o.whole) {
            put("whole list         %zu faults", universe.size());
            put("  detected         %d, %.2f%% (random-pattern)", whole.capture, 100.0 * whole.capture / double(universe.size()));
            put("  not detected     %zu: %d by a shift cycle (chain test), %d never excited, %d unobservable, %d other",
                universe.size() - whole.capture, whole.shift, whole.unexcited, whole.unobservable, whole.other);
        }
        put("simulation time    %.1f s on %d threads", seconds, o.threads);
        std::string bar = o.require_enables ? "every enable fault detected" : "none on enables";
        if (o.min_share >= 0) {
            char text[96];
            std::snprintf(text, sizeof text, ", sample's lower bound at least %.2f%%", o.min_share);
            bar += text;
        }
        put("bar                %s", bar.c_str());
        if (!exempted.empty()) {
            r << "exempt enable faults\n";
            for (const std::string &m : exempted) r << "  " << m << "\n";
        }
        if (!missed.empty()) {
            r << "undetected enable faults\n";
            for (const std::string &m : missed) r << "  " << m << "\n";
        }
        r << "undetected sample faults, each shift, held (never excited), unobservable or other\n";
        for (size_t i = 0; i < sample.size(); i++) {
            if (sampled.first[i] >= 0) continue;
            const Fault &f = sample[i];
            const Inst &inst = nl.insts[f.inst];
            const std::string &pin = f.output ? inst.type->outputs[f.pin] : inst.type->inputs[f.pin];
            const char *why = sampled.by_shift[i] ? "shift" : !sampled.excited[i] ? "held" : !sampled.observable[i] ? "unobservable" : "other";
            r << "  " << plain(inst.name) << "/" << pin << " (" << inst.type->name << ") stuck-at-" << f.value << " " << why << "\n";
        }

        std::string verdict;
        if (reasons.empty()) verdict = "SCANREACH PASS " + o.label;
        else {
            verdict = "SCANREACH FAIL " + o.label + ":";
            for (size_t i = 0; i < reasons.size(); i++) verdict += (i ? "; " : " ") + reasons[i];
        }
        r << verdict << "\n";

        // every sample fault with its first detecting pattern, -1 for none
        if (!o.detail.empty()) {
            std::ofstream out(o.detail);
            if (!out) fail("cannot write " + o.detail);
            for (size_t i = 0; i < sample.size(); i++) {
                const Fault &f = sample[i];
                const Inst &inst = nl.insts[f.inst];
                out << plain(inst.name) << " " << inst.type->name << " " << (f.output ? "output " : "input ")
                    << (f.output ? inst.type->outputs[f.pin] : inst.type->inputs[f.pin]) << " " << f.value << " "
                    << sampled.first[i] << "\n";
            }
        }

        if (!o.report.empty()) {
            std::ofstream out(o.report);
            if (!out) fail("cannot write " + o.report);
            out << r.str();
        }

        // the report without its fault lists
        std::istringstream lines(r.str());
        std::string text;
        bool listing = false;
        while (std::getline(lines, text)) {
            if (text.rfind("undetected", 0) == 0 || text.rfind("exempt enable", 0) == 0) {
                listing = true;
                std::printf("%s: in the report\n", text.c_str());
                continue;
            }
            if (listing && text.rfind("  ", 0) == 0) continue;
            listing = false;
            std::printf("%s\n", text.c_str());
        }
        return reasons.empty() ? 0 : 1;
    }
    catch (const std::exception &e) {
        std::printf("SCANREACH FAIL %s\n", e.what());
        return 1;
    }
}
