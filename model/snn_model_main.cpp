#include <cctype>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "snn_model.h"

namespace {

constexpr unsigned r_in_drops_a = 0x2012;
constexpr unsigned r_mask_drops_base = 0x2018;
constexpr unsigned r_limit_drops_base = 0x201C;

const char* usage_text =
    "usage: snn_model --image mono|stereo --in FILE --out FILE [--origin FILE] [--counters FILE] [--stats]\n"
    "\n"
    "Reads the channel words taken by the dispatcher and the engine register writes, in take\n"
    "order, and writes every output word that each group must send.\n"
    "\n"
    "Input lines:\n"
    "  W <ch> <hhhh>          channel word, ch 0 = A, 1 = B\n"
    "  R <aaaa> <dddddddd>    engine register write, applied before the words that follow;\n"
    "                         a write refused with ERR_SWAP_PENDING or ERR_IN_RESET is left out\n"
    "  X                      engine reset\n"
    "  blank lines and lines starting with '#' are skipped\n"
    "\n"
    "Output lines:\n"
    "  G <g> <hhhhhhhh>       output word of group g, late bit 0\n"
    "\n"
    "The origin file has one line per output line: the number of the input line whose\n"
    "channel word produced the output word.\n"
    "\n"
    "The counters file has one line per drop counter at the end of the input, as the register\n"
    "would read it (cleared at every X line): <aaaa> <dddddddd>, in the order R_IN_DROPS_A, _B,\n"
    "R_MASK_DROPS_0 to _3, R_LIMIT_DROPS_0 to _3.\n"
    "\n"
    "A malformed input line stops the model with exit code 2.\n";

bool parse_hex(const std::string& text, size_t digits, uint32_t& value) {
  if (text.size() != digits) return false;
  value = 0;
  for (char c : text) {
    if (!std::isxdigit(static_cast<unsigned char>(c))) return false;
    int digit = std::isdigit(static_cast<unsigned char>(c)) ? c - '0' : std::tolower(c) - 'a' + 10;
    value = (value << 4) | static_cast<uint32_t>(digit);
  }
  return true;
}

std::vector<std::string> split(const std::string& line) {
  std::istringstream stream(line);
  std::vector<std::string> fields;
  std::string field;
  while (stream >> field) fields.push_back(field);
  return fields;
}

int fail(const std::string& message) {
  std::cerr << "snn_model: " << message << "\n";
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  std::string image;
  std::string in_path;
  std::string out_path;
  std::string origin_path;
  std::string counters_path;
  bool stats = false;

  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (option == "--help" || option == "-h") {
      std::cout << usage_text;
      return 0;
    }
    if (option == "--stats") {
      stats = true;
      continue;
    }
    if (i + 1 >= argc) return fail("option " + option + " needs a value\n" + usage_text);
    if (option == "--image") {
      image = argv[++i];
    } else if (option == "--in") {
      in_path = argv[++i];
    } else if (option == "--out") {
      out_path = argv[++i];
    } else if (option == "--origin") {
      origin_path = argv[++i];
    } else if (option == "--counters") {
      counters_path = argv[++i];
    } else {
      return fail("unknown option " + option + "\n" + usage_text);
    }
  }
  if (image != "mono" && image != "stereo") return fail("--image must be mono or stereo\n" + std::string(usage_text));
  if (in_path.empty() || out_path.empty()) return fail("--in and --out are required\n" + std::string(usage_text));

  std::ifstream input(in_path);
  if (!input) return fail("cannot open " + in_path);

  snn::Model model(image == "stereo");
  std::vector<long> origin;

  // The model keeps its counters over an engine reset, and the registers restart at zero
  snn::Counters at_reset;

  // READ AND APPLY
  std::string line;
  long line_number = 0;
  while (std::getline(input, line)) {
    ++line_number;
    if (!line.empty() && line.back() == '\r') line.pop_back();
    std::vector<std::string> fields = split(line);
    if (fields.empty() || fields[0][0] == '#') continue;

    uint32_t first = 0;
    uint32_t second = 0;
    if (fields[0] == "W" && fields.size() == 3 && (fields[1] == "0" || fields[1] == "1") &&
        parse_hex(fields[2], 4, second)) {
      model.take(fields[1] == "1" ? 1 : 0, static_cast<uint16_t>(second));
      origin.resize(model.output().size(), line_number);
    } else if (fields[0] == "R" && fields.size() == 3 && parse_hex(fields[1], 4, first) &&
               parse_hex(fields[2], 8, second)) {
      model.write_register(static_cast<uint16_t>(first), second);
    } else if (fields[0] == "X" && fields.size() == 1) {
      model.reset();
      at_reset = model.counters();
    } else {
      return fail(in_path + ":" + std::to_string(line_number) + ": malformed line: " + line);
    }
  }
  if (input.bad()) return fail("read error on " + in_path);

  for (int channel = 0; channel < 2; ++channel)
    if (model.partial_full_time(channel))
      std::cerr << "snn_model: warning: channel " << channel << " ends inside a full-time group\n";
  if (model.counters().events_before_time)
    std::cerr << "snn_model: warning: " << model.counters().events_before_time
              << " events issued before the first full-time word after reset\n";

  // WRITE
  std::ofstream output(out_path);
  if (!output) return fail("cannot open " + out_path);
  char text[32];
  for (const snn::OutputWord& word : model.output()) {
    std::snprintf(text, sizeof text, "G %d %08x\n", word.group, word.word);
    output << text;
  }
  output.close();
  if (!output) return fail("write error on " + out_path);

  // Words are only produced by channel words, so every output word has its input line
  if (!origin_path.empty()) {
    if (origin.size() != model.output().size()) return fail("output words without an origin line");
    std::ofstream origin_file(origin_path);
    if (!origin_file) return fail("cannot open " + origin_path);
    for (long number : origin) origin_file << number << "\n";
    origin_file.close();
    if (!origin_file) return fail("write error on " + origin_path);
  }

  if (!counters_path.empty()) {
    const snn::Counters& counters = model.counters();
    std::vector<std::pair<unsigned, uint32_t>> registers;
    for (int channel = 0; channel < 2; ++channel)
      registers.push_back({r_in_drops_a + channel, counters.in_drops[channel] - at_reset.in_drops[channel]});
    for (int map = 0; map < snn::map_count; ++map)
      registers.push_back({r_mask_drops_base + map, counters.mask_drops[map] - at_reset.mask_drops[map]});
    for (int map = 0; map < snn::map_count; ++map)
      registers.push_back({r_limit_drops_base + map, counters.limit_drops[map] - at_reset.limit_drops[map]});
    std::ofstream counters_file(counters_path);
    if (!counters_file) return fail("cannot open " + counters_path);
    for (const auto& [address, value] : registers) {
      std::snprintf(text, sizeof text, "%04x %08x\n", address, value);
      counters_file << text;
    }
    counters_file.close();
    if (!counters_file) return fail("write error on " + counters_path);
  }

  if (stats) {
    const snn::Counters& counters = model.counters();
    for (int index = 0; index < 2; ++index) {
      std::cerr << "group " << index << ": events " << counters.events[index] << ", markers "
                << counters.markers[index] << ", marks " << counters.marks[index] << ", swaps "
                << counters.swaps[index] << "\n";
      std::cerr << "channel " << index << ": illegal " << counters.illegal[index] << ", discarded "
                << counters.discarded[index] << ", source starts " << counters.source_starts[index]
                << ", region drops " << counters.in_drops[index] << "\n";
    }
    for (int map = 0; map < snn::map_count; ++map)
      std::cerr << "map " << map << ": mask drops " << counters.mask_drops[map] << ", limit drops "
                << counters.limit_drops[map] << "\n";
  }
  return 0;
}
