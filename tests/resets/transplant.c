// Copies registers of one copy of the block into the other, by name, through VPI
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

#define NAME_LENGTH 1024

// From the SystemVerilog part of the standard, which vpi_user.h leaves out
#ifndef vpiGenScope
#define vpiGenScope 134
#endif
#ifndef vpiEnumVar
#define vpiEnumVar 617
#endif
#ifndef vpiStructVar
#define vpiStructVar 618
#endif
#ifndef vpiUnionVar
#define vpiUnionVar 619
#endif
#ifndef vpiBitVar
#define vpiBitVar 620
#endif
#ifndef vpiPackedArrayVar
#define vpiPackedArrayVar 623
#endif

// The RTL names every register *_q, and the synchronizer's output stage q
static int register_name(const char *name)
{
  size_t length = strlen(name);
  return strcmp(name, "q") == 0 || (length > 2 && strcmp(name + length - 2, "_q") == 0);
}

// A variable that reads as one vector: logic, bit, enum or packed struct or array
static int variable(vpiHandle handle)
{
  switch (vpi_get(vpiType, handle)) {
  case vpiReg:
  case vpiEnumVar:
  case vpiStructVar:
  case vpiUnionVar:
  case vpiBitVar:
  case vpiPackedArrayVar:
    return 1;
  default:
    return 0;
  }
}

static vpiHandle find(const char *root, const char *path)
{
  char name[NAME_LENGTH];
  if (path[0] == '\0') {
    snprintf(name, sizeof name, "%s", root);
  } else {
    snprintf(name, sizeof name, "%s.%s", root, path);
  }
  return vpi_handle_by_name((PLI_BYTE8 *)name, NULL);
}

static s_vpi_vecval *read_vector(vpiHandle handle, int words)
{
  s_vpi_value value;
  s_vpi_vecval *copy = calloc((size_t)words, sizeof *copy);
  value.format = vpiVectorVal;
  vpi_get_value(handle, &value);
  memcpy(copy, value.value.vector, sizeof *copy * (size_t)words);
  return copy;
}

static void hex_text(const s_vpi_vecval *vector, int size, char *text, size_t room)
{
  int digits = (size + 3) / 4;
  size_t at = 0;
  for (int digit = digits - 1; digit >= 0 && at + 1 < room; digit--) {
    int value = 0;
    int unknown = 0;
    for (int bit = 3; bit >= 0; bit--) {
      int index = 4 * digit + bit;
      if (index >= size) continue;
      value = (value << 1) | (int)((vector[index / 32].aval >> (index % 32)) & 1u);
      unknown |= (int)((vector[index / 32].bval >> (index % 32)) & 1u);
    }
    text[at++] = unknown ? 'x' : "0123456789abcdef"[value];
  }
  text[at] = '\0';
}

// Bits lsb to msb of one register, from one copy into the other. Returns 1 if they differed,
// 0 if not, and -1 on a register that the two copies do not share.
static int copy_bits(vpiHandle from, vpiHandle to, int msb, int lsb, const char *label, int apply)
{
  int size = vpi_get(vpiSize, to);
  int words;
  int differ = 0;
  s_vpi_vecval *source;
  s_vpi_vecval *target;
  if (vpi_get(vpiSize, from) != size) {
    vpi_printf("transplant: %s has %d bits in one copy and %d in the other\n", label, vpi_get(vpiSize, from), size);
    return -1;
  }
  if (msb < 0) {
    msb = size - 1;
    lsb = 0;
  }
  if (lsb < 0 || msb >= size || lsb > msb) {
    vpi_printf("transplant: bits %d to %d are outside %s, which has %d\n", msb, lsb, label, size);
    return -1;
  }
  words = (size + 31) / 32;
  source = read_vector(from, words);
  target = read_vector(to, words);
  for (int index = lsb; index <= msb; index++) {
    PLI_UINT32 mask = 1u << (index % 32);
    s_vpi_vecval *a = &target[index / 32];
    const s_vpi_vecval *b = &source[index / 32];
    if (((a->aval ^ b->aval) | (a->bval ^ b->bval)) & mask) {
      differ = 1;
      a->aval = (a->aval & ~mask) | (b->aval & mask);
      a->bval = (a->bval & ~mask) | (b->bval & mask);
    }
  }
  if (differ) {
    char before[NAME_LENGTH];
    char after[NAME_LENGTH];
    s_vpi_vecval *original = read_vector(to, words);
    s_vpi_value value;
    hex_text(original, size, before, sizeof before);
    hex_text(target, size, after, sizeof after);
    if (apply) {
      value.format = vpiVectorVal;
      value.value.vector = target;
      vpi_put_value(to, &value, NULL, vpiNoDelay);
      vpi_printf("late: %s %s -> %s\n", label, before, after);
    } else {
      vpi_printf("differs: %s %s, %s\n", label, before, after);
    }
    free(original);
  }
  free(source);
  free(target);
  return differ;
}

// Every register below one scope of copy "from", matched by name in copy "to". A register
// without a twin counts as missing.
static int walk(vpiHandle scope, const char *from_root, const char *to_root, int apply, int *registers, int *missing)
{
  static const int kinds[] = {vpiVariables, vpiInternalScope, vpiModule};
  int differ = 0;
  for (size_t kind = 0; kind < sizeof kinds / sizeof kinds[0]; kind++) {
    vpiHandle iterator = vpi_iterate(kinds[kind], scope);
    vpiHandle item;
    if (iterator == NULL) continue;
    while ((item = vpi_scan(iterator)) != NULL) {
      char full[NAME_LENGTH];
      char name[NAME_LENGTH];
      const char *text;
      const char *relative;
      char label[NAME_LENGTH];
      vpiHandle twin;

      // vpi_get_str returns a buffer that its next call overwrites
      text = vpi_get_str(vpiFullName, item);
      if (text == NULL) continue;
      snprintf(full, sizeof full, "%s", text);
      text = vpi_get_str(vpiName, item);
      if (text == NULL) continue;
      snprintf(name, sizeof name, "%s", text);
      if (strncmp(full, from_root, strlen(from_root)) != 0) continue;
      relative = full + strlen(from_root);
      snprintf(label, sizeof label, "%s", relative[0] == '.' ? relative + 1 : relative);

      // functions, tasks and named blocks hold no registers of the design
      if (kinds[kind] == vpiInternalScope || kinds[kind] == vpiModule) {
        int type = vpi_get(vpiType, item);
        if ((kinds[kind] == vpiModule && type == vpiModule) || (kinds[kind] == vpiInternalScope && type == vpiGenScope)) {
          differ += walk(item, from_root, to_root, apply, registers, missing);
        }
        continue;
      }
      if (!register_name(name)) continue;
      twin = find(to_root, label);
      if (twin == NULL) {
        vpi_printf("transplant: %s has no twin under %s\n", label, to_root);
        (*missing)++;
        continue;
      }
      if (variable(item)) {
        int result = copy_bits(item, twin, -1, -1, label, apply);
        (*registers)++;
        if (result < 0) (*missing)++;
        if (result > 0) differ++;
      } else if (vpi_get(vpiType, item) == vpiRegArray) {
        int size = vpi_get(vpiSize, item);
        for (int index = 0; index < size; index++) {
          vpiHandle element = vpi_handle_by_index(item, index);
          vpiHandle element_twin = vpi_handle_by_index(twin, index);
          char element_label[NAME_LENGTH];
          int result;
          snprintf(element_label, sizeof element_label, "%s[%d]", label, index);
          if (element == NULL || element_twin == NULL) {
            vpi_printf("transplant: element %s cannot be read in both copies\n", element_label);
            (*missing)++;
            continue;
          }
          result = copy_bits(element, element_twin, -1, -1, element_label, apply);
          (*registers)++;
          if (result < 0) (*missing)++;
          if (result > 0) differ++;
        }
      }
    }
  }
  return differ;
}

// One item of a transplant list: a register, a register with a bit range ([msb:lsb] or [bit]),
// or a scope followed by ".*" for every register below it. Returns the number of registers that
// differed between the copies, or -1 when the item names nothing.
int transplant_item(const char *from_root, const char *to_root, const char *item, int apply)
{
  char path[NAME_LENGTH];
  size_t length;
  vpiHandle from;
  vpiHandle to;
  int msb = -1;
  int lsb = -1;
  int differ;
  snprintf(path, sizeof path, "%s", item);
  length = strlen(path);

  if (strcmp(path, "*") == 0 || (length >= 2 && strcmp(path + length - 2, ".*") == 0)) {
    int registers = 0;
    int missing = 0;
    path[length >= 2 && path[length - 2] == '.' ? length - 2 : 0] = '\0';
    from = find(from_root, path);
    if (from == NULL) {
      vpi_printf("transplant: no scope %s.%s\n", from_root, path);
      return -1;
    }
    differ = walk(from, from_root, to_root, apply, &registers, &missing);
    vpi_printf("transplant: %s holds %d registers, %d of them differ\n", item, registers, differ);
    return registers == 0 || missing > 0 ? -1 : differ;
  }

  from = find(from_root, path);
  to = find(to_root, path);
  if ((from == NULL || to == NULL || !variable(from)) && path[length - 1] == ']') {
    char *open = strrchr(path, '[');
    if (open != NULL && strchr(open, '.') == NULL) {
      char *colon = strchr(open, ':');
      msb = atoi(open + 1);
      lsb = colon ? atoi(colon + 1) : msb;
      *open = '\0';
      from = find(from_root, path);
      to = find(to_root, path);
    }
  }
  if (from == NULL || to == NULL) {
    vpi_printf("transplant: no register %s\n", item);
    return -1;
  }
  if (!variable(from)) {
    vpi_printf("transplant: %s is not a register\n", item);
    return -1;
  }
  return copy_bits(from, to, msb, lsb, item, apply);
}

// The value of a register, net or memory word of one copy as hex text, or "none" when the copy
// has no such object
const char *register_text(const char *root, const char *path)
{
  static char text[NAME_LENGTH];
  vpiHandle handle = find(root, path);
  int size;
  int type;
  s_vpi_vecval *vector;
  snprintf(text, sizeof text, "none");
  if (handle == NULL) return text;
  type = vpi_get(vpiType, handle);
  size = vpi_get(vpiSize, handle);
  if (type == vpiRegArray || type == vpiNetArray || type == vpiModule || size <= 0 || 4 * NAME_LENGTH <= size) {
    return text;
  }
  vector = read_vector(handle, (size + 31) / 32);
  hex_text(vector, size, text, sizeof text);
  free(vector);
  return text;
}
